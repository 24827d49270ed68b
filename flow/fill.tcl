source [file join [file dirname [info script]] common.tcl]
load_stage 5_1_grt

# FILL
# Fill goes in before detailed routing, so that the router sees the fill cells' rails and leaves them clean.
filler_placement $fill_cells
check_placement -verbose -report_file_name [file join $report_dir fill_placement.rpt]
connect_supplies

report_cell_count fill
save_stage 5_2_fill
