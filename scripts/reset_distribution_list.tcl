# Lists every buffer of the twelve reset nets' distributions in one database, one line each: root net, buffer,
# cell. The roots are found by name (the ports and the synchronizer outputs keep their RTL net names), so the
# script reads the databases of release 2.0 and 2.1 as well as 3.0's. CHECK_DB names the database, OUT the list.
set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common.tcl]

set root_names {rst_smp_n rst_est_n presetn smp_rst_n smp_est_rst_n smp_pclk_rst_n est_rst_n est_smp_rst_n
  est_pclk_rst_n pclk_rst_n pclk_est_rst_n pclk_smp_rst_n}
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set handle [open $::env(OUT).part w]
set total 0
foreach name $root_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in $::env(CHECK_DB)"
  }
  lassign [reset_distribution $net] buffers sinks
  if {[llength $sinks] == 0} {
    fail "the distribution of $name has no loads"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
    puts $handle "$name [$inst getName] [[$inst getMaster] getName]"
    incr total
  }
}
close $handle
file rename -force $::env(OUT).part $::env(OUT)
puts "$::env(CHECK_DB): $total reset distribution buffers"
