source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] diodes.tcl]

# ECO ON THE ROUTED DATABASE
# The placement and global-route estimates miss the detours that routed nets take round the SRAMs, so the last
# slew, capacitance and hold misses show only on extracted parasitics. One round runs under one mode's
# constraints: func repairs slew, capacitance and hold, shift repairs the hold misses of the scan_clk paths
# that the functional repairs moved, and capture sizes up the reset distribution, whose pins reach the
# registers' recovery checks directly there, past the bypassed synchronizers. A last func round takes what
# the rerouted nets of the others show.
# Only new and resized cells move; the nets on them are routed again.
set mode $::env(ECO_MODE)
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
set sdc [set ${mode}_sdc]

load_stage $stage_in
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells

# Pins over a slew or capacitance limit at either corner, as report_check_types lists them.
proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 100000 -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Drivers over the fanout limit, with the limit, as report_check_types lists them.
proc fanout_violations {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators -max_count 100000
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*\(VIOLATED\)} $line -> name limit fanout]} {
      lappend drivers [list $name $limit]
    }
  }
  return $drivers
}

# A driver over the fanout limit keeps its nearest loads, and the others go in groups under new buffers placed
# at each group's centre.
proc repair_fanout {} {
  set dbu [[ord::get_db_block] getDefUnits]
  set changes 0
  foreach item [fanout_violations] {
    lassign $item name limit
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] driver_x driver_y
    # Antenna diodes count as loads in the timer but not in the fanout limit, and they stay where they are. A
    # clock tree net has up to eight children and a diode or two, which must not give it a new buffer stage.
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      if {[[$inst getMaster] getName] eq $::antenna_diode} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend loads [list $load $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 3 $loads]
    set keep [expr {max(1, $limit - int(ceil(double([llength $loads]) / ($limit - 1))))}]
    set moved [lsort -integer -index 1 [lrange $loads $keep end]]
    for {set first 0} {$first < [llength $moved]} {incr first [expr {$limit - 1}]} {
      set group [lrange $moved $first [expr {$first + $limit - 2}]]
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
      set buffer [eco_name]
      insert_buffer -buffer_cell $::eco_load_buffer -load_pins [lmap load $group {lindex $load 0}] \
        -buffer_name $buffer -net_name ${buffer}_net -location [list $x $y]
      incr changes
    }
    puts "eco: $name drove [llength $loads] loads, now [expr {[llength $loads] - [llength $moved]}] and new buffers"
  }
  puts "eco fanout: $changes buffers"
  return $changes
}

proc report_electrical {name} {
  set file [file join $::report_dir ${name}_electrical.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 100000 -digits 4
  sta::redirect_file_end
  set count [llength [electrical_violations]]
  puts "$name: $count pins over a slew or capacitance limit"
  return $count
}

# The next larger cell of the same function, or "" for the largest.
proc larger_master {master} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> stem size]} {
    return ""
  }
  set best ""
  foreach candidate [get_lib_cells ${stem}_*] {
    set name [get_name $candidate]
    if {[regexp "^${stem}_(\\d+)\$" $name -> other] && $other > $size && ($best eq "" || $other < $best)} {
      set best $other
    }
  }
  if {$best eq ""} {
    return ""
  }
  return ${stem}_$best
}

set eco_index 0
proc eco_name {} {
  incr ::eco_index
  return "eco_${::mode}_$::eco_index"
}

# A net split by a new buffer keeps its extracted parasitics on the driver's side, so the driver would still
# read as overloaded: drivers that have been given a buffer, and the buffers, are not judged again.
set eco_buffered {}

# One round of electrical repair: a buffer that drives the violating net is made larger; any other driver
# (a gate, a flop, an SRAM output) gets a strong buffer beside it; a load whose slew stays over after its
# driver is the largest buffer gets a buffer of its own beside it.
proc repair_electrical {round} {
  set dbu [[ord::get_db_block] getDefUnits]
  set changes 0
  set done {}
  foreach name [electrical_violations] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "eco: no single driver on [get_full_name $net], left"
      continue
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set driver_name [$driver_inst getName]
    if {[dict exists $done $driver_name] || [dict exists $::eco_buffered $driver_name]} {
      continue
    }
    dict set done $driver_name 1
    set master [[$driver_inst getMaster] getName]
    lassign [$driver_inst getLocation] x y
    if {[string match sg13g2_buf_* $master]} {
      set larger [larger_master $master]
      if {$larger ne ""} {
        replace_cell [get_cells -of_objects $driver] $larger
        puts "eco: [$driver_inst getName] $master -> $larger for $name"
        incr changes
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [[$load_inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found lx ly
        if {!$found} {
          lassign [$load_inst getLocation] lx ly
        }
        set buffer [eco_name]
        set buffer [get_full_name [insert_buffer -buffer_cell $::eco_load_buffer -load_pins $pin -buffer_name $buffer \
          -net_name ${buffer}_net -location [list [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]]]
        puts "eco: $buffer beside the load $name"
        dict set ::eco_buffered $driver_name 1
        dict set ::eco_buffered $buffer 1
        incr changes
      }
      continue
    }
    lassign [[$driver_inst findITerm [get_property $driver lib_pin_name]] getAvgXY] found dx dy
    if {$found} {
      set x $dx
      set y $dy
    }
    set buffer [eco_name]
    set buffer [get_full_name [insert_buffer -buffer_cell $::eco_drive_buffer -net $net -buffer_name $buffer \
      -net_name ${buffer}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]
    puts "eco: $buffer after [get_full_name $driver] for $name"
    dict set ::eco_buffered $driver_name 1
    dict set ::eco_buffered $buffer 1
    incr changes
  }
  puts "eco round $round: $changes changes"
  return $changes
}

# BEFORE
read_scaled_parasitics $stage_in
report_timing_summary ${stage_out}_before
report_electrical ${stage_out}_before

set reset_before [report_reset_buffers ${stage_out}_before]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# CLOCK TRIM
# The skew padding was set on estimated wires. A branch whose extracted arrival lies more than clock_trim_skew
# after the earliest sink of its domain loses the padding buffer nearest above it, where every sink below that
# buffer stays at or after the earliest. Only the first func round trims, on the routed database.
set trim_nets {}
if {$mode eq "func" && $stage_in eq "5_3_route"} {
  proc pin_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "clock trim: the timer has no pin $name"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "clock trim: no arrival at $name"
    }
    return $arrival
  }

  proc trimmed {reduction sink} {
    return [expr {[dict exists $reduction $sink] ? [dict get $reduction $sink] : 0.0}]
  }

  # EARLY BRANCHES
  # Extraction can also put a small branch well ahead of the rest of its domain, where no padding can be
  # removed to help. The highest tree buffer above the earliest sink whose sinks all lie within clock_lift_window
  # of it takes one size smaller, down to clock_lift_smallest, while the next sink outside the branch is at least
  # clock_lift_gain later. The extracted parasitics are read again after each resize, since replace_cell drops
  # those of the nets on the cell.
  proc lift_early {domain stage} {
    set resized {}
    for {set round 0} {$round < $::clock_lift_rounds} {incr round} {
      set arrivals {}
      set chains {}
      set below {}
      foreach iterm [domain_sinks $domain] {
        set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        dict set arrivals $sink [pin_arrival $sink]
        set chain {}
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64 && [set driver [driver_of $net]] ne ""} {incr depth} {
          set inst [$driver getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^sg13g2_buf_\d+$} $master] && ![regexp {_pad\d+$} [$inst getName]]} {
            lappend chain [$inst getName]
            dict lappend below [$inst getName] $sink
          }
          set input [$inst findITerm [expr {[string match sg13g2_*lgcp* $master] ? "CLK" : "A"}]]
          if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
          }
          set net [$input getNet]
        }
        dict set chains $sink $chain
      }
      set order [lsort -real -increasing -stride 2 -index 1 $arrivals]
      lassign $order first earliest
      set choice ""
      foreach name [dict get $chains $first] {
        set latest_below [tcl::mathfunc::max {*}[lmap sink [dict get $below $name] {dict get $arrivals $sink}]]
        if {$latest_below > $earliest + $::clock_lift_window} {
          break
        }
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        if {[lsearch -exact $::clock_lift_sizes $master] > [lsearch -exact $::clock_lift_sizes $::clock_lift_smallest]} {
          set choice $name
        }
      }
      if {$choice eq ""} {
        break
      }
      set inside [dict create {*}[join [lmap sink [dict get $below $choice] {list $sink 1}]]]
      set rest [tcl::mathfunc::min {*}[lmap {sink arrival} $order {
        expr {[dict exists $inside $sink] ? 1e9 : $arrival}
      }]]
      if {$rest - $earliest < $::clock_lift_gain} {
        break
      }
      set inst [[ord::get_db_block] findInst $choice]
      set master [[$inst getMaster] getName]
      set smaller [lindex $::clock_lift_sizes [expr {[lsearch -exact $::clock_lift_sizes $master] - 1}]]
      replace_cell $choice $smaller
      read_scaled_parasitics $stage
      puts [format "clock lift %s: %s from %s to %s, %d sinks from %.3f ns, next sink outside at %.3f ns" $domain \
        $choice $master $smaller [dict size $inside] $earliest $rest]
      dict set resized $choice 1
    }
    return [dict keys $resized]
  }

  foreach domain {clk_smp clk_est} {
    foreach name [lift_early $domain $stage_in] {
      set inst [$block findInst $name]
      lappend trim_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
    }
    set arrivals {}
    set pads {}
    set below {}
    foreach iterm [domain_sinks $domain] {
      set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set arrivals $sink [pin_arrival $sink]
      set chain {}
      set net [$iterm getNet]
      for {set depth 0} {$depth < 64 && [set driver [driver_of $net]] ne ""} {incr depth} {
        set inst [$driver getInst]
        if {[regexp {_pad\d+$} [$inst getName]]} {
          lappend chain [$inst getName]
          dict lappend below [$inst getName] $sink
        }
        set input [$inst findITerm [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      dict set pads $sink $chain
    }
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set aim [expr {$earliest + $clock_trim_skew}]
    set reduction {}
    set removed {}
    foreach {sink arrival} [lsort -real -decreasing -stride 2 -index 1 $arrivals] {
      if {$arrival - [trimmed $reduction $sink] <= $aim} {
        continue
      }
      foreach name [dict get $pads $sink] {
        if {[dict exists $removed $name]} {
          continue
        }
        set delay [expr {[pin_arrival $name/X] - [pin_arrival $name/A]}]
        set fits 1
        foreach other [dict get $below $name] {
          if {[dict get $arrivals $other] - [trimmed $reduction $other] - $delay < $earliest} {
            set fits 0
            break
          }
        }
        if {$fits} {
          dict set removed $name $delay
          foreach other [dict get $below $name] {
            dict set reduction $other [expr {[trimmed $reduction $other] + $delay}]
          }
          break
        }
      }
    }
    set late 0
    dict for {sink arrival} $arrivals {
      incr late [expr {$arrival > $aim}]
    }
    puts [format "clock trim %s: earliest %.3f ns, aim %.3f ns, %d sinks later, %d padding buffers removed" $domain \
      $earliest $aim $late [dict size $removed]]

    # The buffer's loads move to its input net, which is routed again.
    dict for {name delay} $removed {
      set pad [$block findInst $name]
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm X] getNet]
      set loads [lsearch -all -inline -not -exact [$output getITerms] [$pad findITerm X]]
      puts [format "clock trim %s: removed %s (%.3f ns), %d loads, %d sinks below" $domain $name $delay [llength $loads] \
        [llength [dict get $below $name]]]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      lappend trim_nets [$input getName]
    }
  }
}

# REPAIR
# Setup is repaired by sizing alone, since a new buffer would split a net whose extracted parasitics stay on
# the driver's side. Larger gates load their drivers more, so the electrical repair follows.
# SRAM hold cells come first, so that the electrical rounds judge the nets that they split.
if {$mode eq "capture"} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap" -max_utilization $repair_max_utilization -verbose
}
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap" -max_utilization $repair_max_utilization -verbose
  repair_sram_hold $eco_hold_margin ""
  repair_fanout
  for {set round 1} {$round <= $eco_electrical_rounds} {incr round} {
    if {[repair_electrical $round] == 0} {
      break
    }
  }
}
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_utilization -verbose
# New cells on SRAM nets get antenna diodes beside their pins, as at global route.
place_macro_diodes $stage_out $macro_diode_reach

# LEGALISATION
# Cells that the repair did not touch are locked, so that only new and resized cells move, and the cells under
# a diode that took a site of movable cells.
set changed {}
set locked {}
set pushed {}
foreach name [macro_diode_overlaps] {
  dict set pushed $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $pushed $name]} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
release_macro_diodes
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    if {[lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
    }
  }
}
puts "eco: [llength $changed] cells new, resized or moved"
filler_placement $fill_cells
connect_supplies

# The wires of every net on a changed cell are removed, so that the router routes those nets again.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $rerouted [$net getName]]} {
      continue
    }
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach name $trim_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted $name 1
}
puts "eco: [dict size $rerouted] nets routed again"
global_route -end_incremental -verbose

# DETAILED ROUTE AND ANTENNAS
set drc_report [file join $report_dir ${stage_out}_drc.rpt]
set route_args [list -droute_end_iter $route_end_iteration -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args
set antenna_report [file join $report_dir ${stage_out}_antenna.rpt]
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
check_placement -verbose -report_file_name [file join $report_dir ${stage_out}_placement.rpt]
connect_supplies
save_stage $stage_out

# AFTER
read_extracted_parasitics ${stage_out}_after
report_timing_summary ${stage_out}_after
report_electrical ${stage_out}_after
report_cell_count $stage_out

# RESET NETS
# Every change that the round made to a reset distribution is listed.
set reset_after [report_reset_buffers $stage_out]
set handle [open [file join $report_dir ${stage_out}_reset_changes.rpt] w]
set changes {added 0 removed 0 resized 0}
dict for {name master} $reset_after {
  if {![dict exists $reset_before $name]} {
    puts $handle "added $name $master"
    dict incr changes added
  } elseif {[dict get $reset_before $name] ne $master} {
    puts $handle "resized $name [dict get $reset_before $name] -> $master"
    dict incr changes resized
  }
}
dict for {name master} $reset_before {
  if {![dict exists $reset_after $name]} {
    puts $handle "removed $name $master"
    dict incr changes removed
  }
}
puts $handle "reset distribution changes: [dict get $changes added] added, [dict get $changes resized] resized, [dict get $changes removed] removed"
close $handle
puts "$stage_out reset distribution changes: [dict get $changes added] added, [dict get $changes resized] resized, [dict get $changes removed] removed"
