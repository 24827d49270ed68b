set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common.tcl]

set database $::env(CHECK_DB)
set stage $::env(GATE_STAGE)
set mode $::env(GATE_MODE)
set parasitics $::env(PARASITICS)
set setup_target 0.3                   ;# ns at the slow corner in func and capture, from global route on

if {![file exists $database]} {
  fail "no database at $database"
}
read_views
read_timing_views
read_db $database
set ::clock_tree_built 1
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
read_constraints [set ${mode}_sdc]
estimate_parasitics -$parasitics

report_raised_gates ${stage}_$mode
set file [file join $report_dir ${stage}_${mode}_raised_gates.rpt]
set handle [open $file r]
set text [read $handle]
close $handle
puts -nonewline $text
if {![regexp -line {^worst (\S+)$} $text -> worst]} {
  fail "no worst line in $file"
}
if {![string is double -strict $worst]} {
  fail "$stage $mode: a raised gate's enable is untimed"
}
if {$stage eq "grt" && $worst < $setup_target} {
  fail [format "%s %s: raised gate enable setup %.3f ns, target %.1f ns" $stage $mode $worst $setup_target]
}
puts [format "RAISED GATES %s %s: worst enable setup %.3f ns" $stage $mode $worst]
