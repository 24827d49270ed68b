source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] diodes.tcl]
load_stage 4_5_func

set ::clock_tree_built 1
read_constraints $func_sdc
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells

# ANTENNA DIODES AT THE SRAMS
# Before the first route, so that the router joins each diode to its pin.
place_macro_diodes grt $macro_diode_near
detailed_placement
release_macro_diodes
connect_supplies

# GLOBAL ROUTE
# Metal2 carries the macro pins and most cell pins, so it keeps the largest share of its tracks free for the
# detailed router.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_report [file join $report_dir global_route.rpt]
utl::teeFileBegin $route_report
global_route -congestion_iterations 50 -congestion_report_file [file join $report_dir congestion.rpt] -allow_congestion -verbose
utl::teeFileEnd

# REPAIR ON GLOBAL ROUTES
# The routed wire loads show setup and hold misses that the placement estimate did not, mostly at the SRAM
# inputs. Moved and added cells are routed again incrementally.
estimate_parasitics -global_routing
report_timing_summary grt_before_repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
utl::teeFileAppendBegin $route_report
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose
utl::teeFileEnd

estimate_parasitics -global_routing
# Buffer removal would merge the loads of a buffered net onto one driver, past the kit's fanout limit of 8,
# which repair_timing does not check.
repair_timing -setup -setup_margin $post_cts_setup_margin -max_utilization $repair_max_utilization -skip_buffer_removal
repair_sram_hold $hold_margin -global_routing
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
utl::teeFileAppendBegin $route_report
global_route -start_incremental
# The repairs put new cells on SRAM nets: their pins get diodes too.
place_macro_diodes grt_repair $macro_diode_reach
detailed_placement
release_macro_diodes
global_route -end_incremental -verbose
utl::teeFileEnd
check_placement -verbose -report_file_name [file join $report_dir grt_placement.rpt]
connect_supplies

# CONGESTION
set handle [open $route_report r]
set overflow ""
foreach line [split [read $handle] \n] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
close $handle
if {$overflow eq ""} {
  fail "no overflow total in $route_report"
}
puts "global route overflow: $overflow"

save_image -width 1200 \
  -display_option [list "Nets/*" false] \
  -display_option [list "Misc/Scale bar" true] \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  [file join $report_dir congestion.png]

if {$overflow > 0} {
  save_stage 5_1_grt_failed
  fail "global route leaves $overflow overflow"
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_timing_summary grt
report_cell_count grt
report_reset_buffers grt
report_raised_gates grt_func
save_stage 5_1_grt
