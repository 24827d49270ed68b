source [file join [file dirname [info script]] common.tcl]
load_stage 4_1_trees
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The trees are sized in a session of their own, apart from the one that built them.
read_constraints $func_sdc
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# RAISED GATES
set raised_gates {}
foreach inst [$block getInsts] {
  foreach pattern $clock_raised_gates {
    if {[string match $pattern [$inst getName]]} {
      lappend raised_gates $inst
    }
  }
}

# LEAF DRIVERS
# The leaf buffers and the gate copies below each domain's tree.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set leaf_drivers {}
foreach {domain root} $scan_roots {
  set drivers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match "${domain}_tree_level1_*" $name] || [string match "${domain}_raised*_tree_level1_*" $name])
        && ![string match *_pad* $name]} {
      lappend drivers $inst
    } elseif {[$inst getMaster] eq $gate_master} {
      set driver [driver_of [[$inst findITerm CLK] getNet]]
      if {$driver ne "" && [string match "${domain}_gate_tree_level2_*" [[$driver getInst] getName]]} {
        lappend drivers $inst
      }
    }
  }
  if {[llength $drivers] == 0} {
    fail "no leaf drivers found for $domain"
  }
  dict set leaf_drivers $domain $drivers
  puts "$domain: [llength $drivers] leaf drivers"
}

# TREE BUFFER SIZING
# Each tree buffer above the leaves takes the smallest size whose slowest transition at its loads meets
# cts_sizing_slew at the slow corner, level by level from the leaves up, so that it sees its children's final
# input capacitance. A second pass repeats the choice with the parents' final transitions. A net above
# cts_trunk_load keeps the largest size, since a smaller driver would turn the extraction's extra capacitance
# on a long trunk into skew. With cts_sizing_scope "level", the other buffers of one level and domain share
# the largest size that any of them needs, so that their delays stay alike.
proc tree_level {inst} {
  if {[regexp {_tree_level(\d+)_} [$inst getName] -> level]} {
    return $level
  }
  return 0
}

proc tree_domain {inst} {
  foreach {domain root} $::scan_roots {
    if {[string match "${domain}_*" [$inst getName]]} {
      return $domain
    }
  }
  return ""
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc load_capacitance {inst} {
  set net [sta::find_net [[[$inst findITerm X] getNet] getName]]
  return [expr {[$net capacitance [sta::find_scene slow] max] * 1e12}]
}

# replace_cell leaves the resized nets without parasitics until the next estimate, so each level is tried one
# size at a time for all its undecided buffers, with one estimate per try. After a batch of replacements the
# slews read at the pins came only partly updated: the clk_est gate tree's level-2 buffers read 0.240 ns at
# their loads behind sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8 alike, where a new session reads 0.137 ns
# behind sg13g2_buf_4, and so took sg13g2_buf_16. Every estimate is therefore followed by a full delay update.
proc update_delays {} {
  estimate_parasitics -placement
  sta::find_delays
}

proc size_tree_buffers {} {
  set sizes $::cts_buffer_sizes
  set largest [lindex $sizes end]
  set levels {}
  foreach inst [[ord::get_db_block] getInsts] {
    set level [tree_level $inst]
    if {$level > ($::cts_size_leaves ? 0 : 1) && [[$inst getMaster] getName] in $sizes} {
      dict lappend levels $level $inst
    }
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    set chosen {}
    set trunks {}
    foreach level [lsort -integer [dict keys $levels]] {
      set undecided {}
      update_delays
      foreach inst [dict get $levels $level] {
        if {[load_capacitance $inst] > $::cts_trunk_load} {
          replace_cell [$inst getName] $largest
          dict set chosen [$inst getName] $largest
          dict set trunks [$inst getName] 1
        } else {
          lappend undecided $inst
        }
      }
      foreach size $sizes {
        if {[llength $undecided] == 0} {
          break
        }
        foreach inst $undecided {
          replace_cell [$inst getName] $size
        }
        update_delays
        set left {}
        foreach inst $undecided {
          if {$size eq $largest || [worst_load_slew $inst] <= $::cts_sizing_slew} {
            dict set chosen [$inst getName] $size
          } else {
            lappend left $inst
          }
        }
        set undecided $left
      }
      if {$::cts_sizing_scope eq "level"} {
        foreach domain [lsort -unique [lmap inst [dict get $levels $level] {tree_domain $inst}]] {
          set members [lmap inst [dict get $levels $level] {expr {[tree_domain $inst] eq $domain && ![dict exists $trunks [$inst getName]] ? $inst : [continue]}}]
          if {[llength $members] == 0} {
            continue
          }
          set index [tcl::mathfunc::max {*}[lmap inst $members {lsearch -exact $sizes [dict get $chosen [$inst getName]]}]]
          foreach inst $members {
            replace_cell [$inst getName] [lindex $sizes $index]
            dict set chosen [$inst getName] [lindex $sizes $index]
          }
        }
      }
    }
    update_delays
    set counts {}
    dict for {name size} $chosen {
      dict incr counts $size
    }
    puts "tree buffer sizing pass $pass: [join [lmap size $sizes {format "%s %d" $size [expr {[dict exists $counts $size] ? [dict get $counts $size] : 0}]}] {, }]"
  }
}

if {[llength $cts_buffer_sizes] > 1} {
  size_tree_buffers
}

# LATE BRANCHES
# The smallest sizes that meet the slew aim leave a domain's latest branches up to 0.1 ns behind the rest (clk_est
# gate copies behind an sg13g2_buf_4 at level 2), and padding can only delay the others. The parent of every
# leaf driver within cts_late_band of its domain's latest therefore grows one size a round.
for {set round 0} {$round < $cts_late_rounds} {incr round} {
  update_delays
  set grow {}
  dict for {domain drivers} $leaf_drivers {
    set arrivals {}
    foreach inst $drivers {
      set output [expr {[$inst getMaster] eq $gate_master ? "GCLK" : "X"}]
      lappend arrivals [list $inst [get_property [get_pins "[$inst getName]/$output"] arrival_max_rise]]
    }
    set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
    foreach item $arrivals {
      lassign $item inst arrival
      if {$latest - $arrival > $cts_late_band} {
        continue
      }
      set input [$inst findITerm [expr {[$inst getMaster] eq $gate_master ? "CLK" : "A"}]]
      set driver [driver_of [$input getNet]]
      if {$driver eq "" || [tree_level [$driver getInst]] < 2} {
        continue
      }
      set parent [$driver getInst]
      set index [lsearch -exact $cts_buffer_sizes [[$parent getMaster] getName]]
      if {$index >= 0 && $index < [llength $cts_buffer_sizes] - 1} {
        dict set grow [$parent getName] [lindex $cts_buffer_sizes [expr {$index + 1}]]
      }
    }
  }
  if {[dict size $grow] == 0} {
    break
  }
  dict for {name size} $grow {
    replace_cell $name $size
  }
  puts "late branch round [expr {$round + 1}]: [dict size $grow] buffers grown one size"
}

# SKEW PADDING
# The upper wires of a tree differ in length. Leaf drivers that the clock reaches early get a buffer in front,
# one round at a time, until each lies within skew_padding_band of the latest in its domain. Where every leaf
# driver below a tree buffer is early, the buffer is padded once in their place.
proc clock_input {inst} {
  return [$inst findITerm [expr {[$inst getMaster] eq $::gate_master ? "CLK" : "A"}]]
}

set ancestors {}
set below {}
dict for {domain drivers} $leaf_drivers {
  foreach inst $drivers {
    set chain {}
    set node $inst
    # A raised gate's branch reaches the domain's tree through the gate. Stopping there would count the whole tree
    # as early whenever a raised branch is the latest, and pad its top without end.
    while {1} {
      set driver [driver_of [[clock_input $node] getNet]]
      if {$driver eq "" || !([string match *_tree_level* [[$driver getInst] getName]]
          || [lsearch -exact $raised_gates [$driver getInst]] >= 0)} {
        break
      }
      set node [$driver getInst]
      lappend chain $node
      dict incr below [$node getName]
    }
    dict set ancestors [$inst getName] $chain
  }
}

set pad_master [[ord::get_db] findMaster $skew_padding_buffer]
set pads 0
for {set round 0} {$round < $skew_padding_rounds} {incr round} {
  update_delays
  set early {}
  dict for {domain drivers} $leaf_drivers {
    set arrivals {}
    foreach inst $drivers {
      set output [expr {[$inst getMaster] eq $gate_master ? "GCLK" : "X"}]
      lappend arrivals [list $inst [get_property [get_pins "[$inst getName]/$output"] arrival_max_rise]]
    }
    set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
    foreach item $arrivals {
      if {$latest - [lindex $item 1] > $skew_padding_band} {
        lappend early [lindex $item 0]
      }
    }
  }
  if {[llength $early] == 0} {
    break
  }
  set early_below {}
  foreach inst $early {
    foreach node [dict get $ancestors [$inst getName]] {
      dict incr early_below [$node getName]
    }
  }
  set targets {}
  foreach inst $early {
    set target $inst
    foreach node [dict get $ancestors [$inst getName]] {
      if {[dict get $early_below [$node getName]] < [dict get $below [$node getName]]} {
        break
      }
      set target $node
    }
    dict set targets [$target getName] $target
  }
  foreach inst [dict values $targets] {
    set input [clock_input $inst]
    set parent [$input getNet]
    set name "[$inst getName]_pad$pads"
    set pad [odb::dbInst_create $block $pad_master $name]
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$pad findITerm A] connect $parent
    [$pad findITerm X] connect $net
    incr pads
  }
  puts "skew padding round [expr {$round + 1}]: [llength $early] leaf drivers early, [dict size $targets] buffers added"
}
puts "skew padding buffers: $pads"
connect_supplies
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean register clock arrival, so the constraints are read again now that the
# tree exists.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
report_timing_summary cts_before_repair

# The gate copies share their enables and the scan_en nets, so those nets need buffers before setup repair.
# scan_en is constant in every mode, so its case analysis is lifted while they are buffered.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
estimate_parasitics -placement
# Buffer removal would merge the loads of a buffered net onto one driver, past the kit's fanout limit of 8,
# which repair_timing does not check.
repair_timing -setup -setup_margin $post_cts_setup_margin -max_utilization $repair_max_utilization -skip_buffer_removal
repair_sram_hold $hold_margin -placement
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $report_dir cts_placement.rpt]
connect_supplies

estimate_parasitics -placement
report_timing_summary cts
report_clock_skew -setup -digits 3
report_cell_count cts
report_reset_paths cts
report_raised_gates cts_func
report_reset_buffers cts
save_stage 4_1_cts
