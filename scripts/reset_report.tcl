set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common.tcl]

set database $::env(CHECK_DB)
set stage $::env(RESET_STAGE)
set mode $::env(RESET_MODE)
set parasitics $::env(PARASITICS)
set recovery_target 1.0                ;# ns at the slow corner, every mode, from global route on
set removal_target 0.0                 ;# ns at either corner

if {![file exists $database]} {
  fail "no database at $database"
}
read_views
read_timing_views
read_db $database
set ::clock_tree_built 1
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# CHECKS
# The reset ports have no removal check in func and capture mode, where their hold is a false path (the ports'
# constraints), and in capture the synchronizers pass the ports' value, so their outputs' removal is untimed
# there too.
set untimed_allowed {func {removal ports} capture {removal all} shift {}}
read_constraints [set ${mode}_sdc]

# PARASITICS
# A globally routed database is estimated from its routes; a routed one reads the flow's extraction with each
# corner's wire capacitance.
if {$parasitics eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  read_scaled_parasitics $parasitics
}

report_reset_paths ${stage}_$mode

set failures {}
set rows 0
set handle [open [file join $report_dir ${stage}_${mode}_reset_paths.rpt] r]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+(recovery|removal)\s+(slow|fast)\s+(\S+)} $line -> label check corner slack]
      || $label eq "worst"} {
    continue
  }
  incr rows
  if {$slack eq "untimed"} {
    set allowed [dict get $untimed_allowed $mode]
    set port [expr {[lsearch -exact $reset_ports $label] >= 0}]
    if {!([dict exists $allowed $check] && ([dict get $allowed $check] eq "all" || $port))} {
      lappend failures "$label $check $corner untimed"
    }
    continue
  }
  set target [expr {$check eq "recovery" ? $recovery_target : $removal_target}]
  if {$slack < $target} {
    lappend failures [format "%s %s %s %.3f ns against %.3f" $label $check $corner $slack $target]
  }
}
close $handle
if {$rows != 3 * ([llength $reset_ports] + [llength $reset_synchronizers])} {
  lappend failures "$rows rows in the reset path report"
}
report_reset_buffers ${stage}_$mode

puts "reset paths of $database in $mode mode, parasitics $parasitics"
foreach line $failures {
  puts "FAIL $line"
}
if {[llength $failures] > 0} {
  puts "RESET PATHS FAIL"
  exit 1
}
puts "RESET PATHS PASS"
