source [file join [file dirname [info script]] common.tcl]

# REPAIR BY MODE
# Each mode's constraints are repaired in a session of their own before routing, so that no mode meets its
# bounds only in the rounds on the routed database. Shift comes first: scan_clk reaches all three trees there,
# so paths between domains get hold checks that the functional constraints leave out. Capture bounds the reset
# ports at 8.0 ns into the recovery checks past the bypassed synchronizers. Func comes last, since its setup
# slack is the one that the other modes' hold repair can take.
set mode $::env(MODE_NAME)
load_stage $::env(MODE_IN)

set ::clock_tree_built 1
read_constraints [set ${mode}_sdc]
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_timing_summary ${mode}_before_repair
report_reset_paths ${mode}_before_repair

repair_timing -setup -setup_margin $post_cts_setup_margin -max_utilization $repair_max_utilization -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir ${mode}_placement.rpt]
connect_supplies

estimate_parasitics -placement
report_timing_summary $mode
report_reset_paths $mode
if {$mode ne "shift"} {
  report_raised_gates ${mode}_tree
}
report_reset_buffers $::env(MODE_OUT)
report_cell_count $mode
save_stage $::env(MODE_OUT)
