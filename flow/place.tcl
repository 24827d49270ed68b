source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_pdn

read_constraints $func_sdc
check_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_timing_summary place
report_cell_count place
save_stage 3_1_place
