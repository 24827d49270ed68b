# A bad input for the reset path check: the globally routed database with every buffer of the reset trees
# swapped to sg13g2_buf_1, the cell that the repair chains of release 2.0 were built from. The routes stay valid,
# since the buffers keep their pins. Written to OUT_DB; run scripts/reset_report.tcl on it with
# PARASITICS=global_route to see the check fail.
set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common.tcl]

load_stage 5_1_grt
set master [[ord::get_db] findMaster sg13g2_buf_1]
set swapped 0
foreach {label net} [reset_root_nets] {
  lassign [reset_distribution $net] buffers sinks
  foreach inst $buffers {
    $inst swapMaster $master
    incr swapped
  }
}
if {$swapped == 0} {
  fail "no reset tree buffer found"
}
puts "reset tree buffers swapped to sg13g2_buf_1: $swapped"
write_db $::env(OUT_DB)
