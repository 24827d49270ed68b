source [file join [file dirname [info script]] common.tcl]
load_stage 4_2_balance

# SHIFT MODE
# scan_clk reaches all three trees in shift mode, so paths between domains get hold checks that the functional
# constraints leave out. They are repaired here, with the functional setup slack left to the next stage.
set ::clock_tree_built 1
read_constraints $shift_sdc
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_timing_summary shift_before_repair

repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose -report_file_name [file join $report_dir shift_placement.rpt]
connect_supplies

estimate_parasitics -placement
report_timing_summary shift
report_cell_count shift
save_stage 4_3_shift
