source [file join [file dirname [info script]] common.tcl]
load_stage 3_3_chains

read_constraints $func_sdc
check_constraints
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# scan_en is held constant in every mode's constraints, so the resizer would leave all scan flops on one net.
# Its case analysis is lifted while the ports and nets are buffered, and set again before timing repair.
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Buffer removal would merge the loads of a buffered net onto one driver, past the kit's fanout limit of 8,
# which repair_timing does not check.
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $report_dir repair_placement.rpt]
check_macros

# SUPPLIES
connect_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [file join $report_dir grid_$net.rpt]} message]} {
    fail "power grid $net: $message"
  }
}

estimate_parasitics -placement
report_timing_summary repair
report_design_area
report_cell_count repair
save_stage 3_4_repair
write_def [file join $build_dir 3_4_repair.def]
