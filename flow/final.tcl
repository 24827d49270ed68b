source [file join [file dirname [info script]] common.tcl]
load_stage 5_3_route

# FINAL DATABASE
connect_supplies
check_placement -verbose -report_file_name [file join $report_dir final_placement.rpt]
check_macros
save_stage 6_final
write_def [file join $build_dir 6_final.def]
write_verilog [file join $build_dir ${design_name}_final.v]

# TIMING ON EXTRACTED PARASITICS
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
report_timing_summary final
report_cell_count final
