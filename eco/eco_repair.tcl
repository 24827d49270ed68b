source [file join [file dirname [info script]] eco_common.tcl]

# One session per mode, since each mode has constraints of its own: func, then shift, then capture.
set mode $::env(ECO_MODE)
set previous_stage [dict get {func 2_place shift 3_repair_func capture 3_repair_shift} $mode]
set stage 3_repair_$mode

load_stage $previous_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $eco_sdc($mode)
check_constraints
read_wire_rc

# The new nets have no wires yet, so every net is estimated from placement here. Only the new and rewired
# nets are judged on these estimates, and the routed result is timed again on extracted parasitics.
estimate_parasitics -placement

set added {}
set lines {}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc switch_prefix {inst} {
  foreach {prefix mux reset} $::eco_roots {
    if {[string match "$prefix.*" [$inst getName]]} {
      return $prefix
    }
  }
  return ""
}

# A new cell between a net and some of its loads, placed beside the loads.
proc insert_before {loads master name} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType [$net getSigType]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $output_net
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  place_near [list $cell] $x $y
  connect_supplies
  return $cell
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# CLOCK PORTS
# A clock port that reaches new cells directly (pclk, since the APB root has no port buffer) gets one buffer in
# front of them. Sign-off wants a buffer at every switching port and a tree above every register.
if {$mode eq "func"} {
  foreach net [eco_nets] {
    if {[llength [$net getBTerms]] == 0 || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set moved {}
    foreach iterm [loads_of $net] {
      if {[switch_prefix [$iterm getInst]] ne ""} {
        lappend moved $iterm
      }
    }
    if {[llength $moved] == 0} {
      continue
    }
    set buffer [insert_before $moved $eco_clock_buffer [switch_prefix [[lindex $moved 0] getInst]].port_buffer]
    lappend added $buffer
    lappend lines "clock port: [$net getName] reached [llength $moved] new cells, now [$buffer getName] in front of them"
  }
}

# FANOUT
# Antenna diodes do not count, as in sign-off, so the fanout is counted here rather than by the timer. A net
# that the new cells take over the limit keeps its 1.0 loads and the clock gate, and the other new loads go
# under a buffer of their own. The gate stays on the net so that the root gains no buffer delay.
set index [llength [lsearch -all -glob [lmap inst [eco_instances] {$inst getName}] *.fanout_buffer_*]]
foreach net [eco_nets] {
  set loads [loads_of $net]
  if {[llength [$net getBTerms]] > 0 || [llength $loads] <= $eco_max_fanout} {
    continue
  }
  set moved {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[switch_prefix $inst] ne "" && [[$inst getMaster] getName] ne $eco_gate_master} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0 || [llength $loads] - [llength $moved] + 1 > $eco_max_fanout} {
    fail "[$net getName] has [llength $loads] loads and moving the new ones does not bring it to $eco_max_fanout"
  }
  set master [expr {[$net getSigType] eq "CLOCK" ? $eco_clock_buffer : $eco_load_buffer}]
  set buffer [insert_before $moved $master [switch_prefix [[lindex $moved 0] getInst]].fanout_buffer_[incr index]]
  lappend added $buffer
  lappend lines "fanout: [$net getName] had [llength $loads] loads; [$buffer getName] now drives [llength $moved] of them"
}
estimate_parasitics -placement

# SLEW AND CAPACITANCE
proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 100000 -digits 4
  return [sta::redirect_string_end]
}

set touched {}
foreach net [eco_nets] {
  dict set touched [$net getName] 1
}
set electrical {}
foreach line [split [electrical_violations] \n] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $touched [get_full_name $net]]} {
      lappend electrical $line
    }
  }
}
if {[llength $electrical] > 0} {
  puts [join $electrical \n]
  fail "[llength $electrical] slew or capacitance violations on the new or rewired nets"
}
lappend lines "slew and capacitance on the new and rewired nets: no violation"

# HOLD
# A data or enable pin of the switch under the margin gets a delay cell beside it, in front of that pin alone.
proc switch_endpoints {} {
  set endpoints {}
  foreach inst [eco_instances] {
    set master [[$inst getMaster] getName]
    if {$master eq $::eco_flop_master} {
      lappend endpoints [$inst findITerm D]
    } elseif {$master eq $::eco_gate_master} {
      lappend endpoints [$inst findITerm GATE]
    }
  }
  return $endpoints
}

set hold_index [llength [lsearch -all -glob [lmap inst [eco_instances] {$inst getName}] *.hold_delay_*]]
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set late {}
  foreach iterm [switch_endpoints] {
    set slack [get_property [sta_pin $iterm] slack_min]
    if {[string is double -strict $slack] && $slack < $hold_margin} {
      lappend late [list $iterm $slack]
    }
  }
  if {[llength $late] == 0} {
    break
  }
  foreach item $late {
    lassign $item iterm slack
    set inst [$iterm getInst]
    set cell [insert_before [list $iterm] $eco_hold_cell [switch_prefix $inst].hold_delay_[incr hold_index]]
    lappend added $cell
    lappend lines [format "hold: %s/%s at %.3f ns, %s in front" [$inst getName] [[$iterm getMTerm] getName] $slack [$cell getName]]
  }
  estimate_parasitics -placement
}

# SWITCH PATHS
lappend lines "" [format "%-48s %-5s %9s %9s %9s" "$mode: switch endpoint" pin setup_slow hold_slow hold_fast]
set misses 0
foreach iterm [switch_endpoints] {
  set pin [sta_pin $iterm]
  set figures {}
  foreach {delay corner} {max slow min slow min fast} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
      lappend figures untimed
    } else {
      set slack [get_property [lindex $paths 0] slack]
      lappend figures [format %.3f $slack]
      if {$slack < 0} {
        incr misses
      }
    }
  }
  lappend lines [format "%-48s %-5s %9s %9s %9s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}$figures]
}
if {$misses > 0} {
  lappend lines "$misses negative slacks on switch endpoints"
}

set added_fillers [refill repair_$mode]
check_placement -verbose -report_file_name [file join $report_dir ${stage}_placement.rpt]
lassign [compare_with_start] comparison start_db
if {[llength [dict get $comparison moved]] > 0 || [llength [dict get $comparison removed]] > 0} {
  fail "cells of 1.0 moved or removed: [lrange [concat [dict get $comparison moved] [dict get $comparison removed]] 0 9]"
}

set report [list "$mode: cells added [llength $added]"]
lappend report {*}[placed_lines $added]
lappend report "fillers removed: [llength $removed_fillers]"
lappend report {*}[filler_lines]
lappend report "fillers added: $added_fillers"
lappend report {*}$lines
write_lines $stage.rpt $report
puts [join $report \n]
save_stage $stage
