source [file join [file dirname [info script]] common.tcl]
load_stage 5_7_eco_last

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
read_wire_rc
read_extracted_parasitics final
report_timing_summary final
report_cell_count final
