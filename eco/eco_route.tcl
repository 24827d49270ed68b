source [file join [file dirname [info script]] eco_common.tcl]

load_stage 1_insert
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $func_sdc
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The incremental global router routes only nets that are created while it watches, and the netlist changed in
# earlier sessions. Each net to be routed again is therefore rebuilt under its own name once the router has
# started: its pins move to a fresh net, and the old net goes with its wires and guides. Every other net keeps
# its 2.0 wires and guides.
proc reroute {nets} {
  set block [ord::get_db_block]
  set names {}
  global_route -start_incremental
  foreach net $nets {
    set name [$net getName]
    set fresh [odb::dbNet_create $block $name.eco_rebuilt]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    lappend names $name
  }
  global_route -end_incremental -verbose
  return $names
}

# GLOBAL AND DETAILED ROUTE
set rerouted [reroute [eco_nets]]
puts "eco: [llength $rerouted] nets routed again"
set drc_report [file join $report_dir 2_route_drc.rpt]
set route_args [list -droute_end_iter $route_end_iteration -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Antennas are left to the repair rounds that follow, which run release 2.0's antenna repair after each of
# their own detailed routes.
set antenna_report [file join $report_dir 2_route_antenna.rpt]
set diodes {}
set violations [check_antennas -report_file $antenna_report]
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
puts "eco detailed route: $markers DRC markers, $violations antenna violations"
check_placement -verbose -report_file_name [file join $report_dir 2_route_placement.rpt]
connect_supplies

set rerouted [lsort -unique $rerouted]
set lines [list "nets routed again: [llength $rerouted]"]
foreach name $rerouted {
  lappend lines "  $name"
}
lappend lines "fillers removed: [llength $removed_fillers]"
lappend lines {*}[filler_lines]
lappend lines "detailed route: $markers DRC markers, $violations antenna violations"
write_lines 2_route.rpt $lines
puts [join $lines \n]
if {$markers > 0} {
  fail "routing leaves $markers DRC markers"
}
save_stage 2_route
