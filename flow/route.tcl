source [file join [file dirname [info script]] common.tcl]
load_stage 5_2_fill

# DETAILED ROUTE
set drc_report [file join $report_dir route_drc.rpt]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set route_args [list \
  -droute_end_iter $route_end_iteration \
  -output_drc $drc_report \
  -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# A diode needs a free site beside its pin, so the fill is taken out around each repair and put back after it.
# A net that one diode per pin does not mend gets a larger margin in the next round, and so more diodes.
set antenna_report [file join $report_dir antenna.rpt]
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $antenna_report]
  if {$violations == 0} {
    break
  }
  puts "antenna round [expr {$round + 1}]: $violations nets"
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin [expr {$antenna_ratio_margin + $round * $antenna_margin_step}]
  filler_placement $fill_cells
  connect_supplies
  detailed_route {*}$route_args
}
set violations [check_antennas -report_file $antenna_report]

# RESULT
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report r]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}
puts "detailed route: $markers DRC markers, $violations antenna violations"
check_placement -verbose -report_file_name [file join $report_dir route_placement.rpt]
connect_supplies
save_stage 5_3_route
