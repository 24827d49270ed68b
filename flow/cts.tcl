source [file join [file dirname [info script]] common.tcl]
load_stage 3_4_repair
set block [ord::get_db_block]
set dbu [$block getDefUnits]

read_constraints $func_sdc
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells

# CONTROLLER PLACEMENT
proc sink_locations {domain} {
  set xs {}
  set ys {}
  foreach iterm [domain_sinks $domain] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  return [list [lsort -integer $xs] [lsort -integer $ys]]
}

# A controller's cells move together with the logic that feeds only them: synthesis flattens that logic out
# of the controller's name, and left behind it would drive a long wire from a small gate.
proc private_fanin {members levels} {
  set inside {}
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set added {}
  set frontier $members
  for {set level 0} {$level < $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[dict exists $inside [$source getName]] || [$master isBlock] || [$master isSequential]
            || [string match sg13g2_tie* [$master getName]]} {
          continue
        }
        set private 1
        foreach output [$source getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
              set private 0
            }
          }
          if {[llength [[$output getNet] getBTerms]] > 0} {
            set private 0
          }
        }
        if {$private} {
          dict set inside [$source getName] 1
          lappend added $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return $added
}

proc move_cells {pattern x y} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    fail "no cells match $pattern"
  }
  set fanin [private_fanin $members $::controller_fanin_levels]
  foreach inst [concat $members $fanin] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "$pattern: [llength $members] cells and [llength $fanin] cells of their own fan-in moved"
  return [llength $members]
}

# Controller B sits at the centroid of the clk_est sinks, which span the die.
lassign [sink_locations clk_est] xs ys
set sum_x 0.0
set sum_y 0.0
foreach x $xs y $ys {
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set est_x [expr {round($sum_x / [llength $xs])}]
set est_y [expr {round($sum_y / [llength $ys])}]
move_cells u_occ_est.* $est_x $est_y
puts [format "controller B at %.1f %.1f, centroid of %d sinks" [expr {double($est_x) / $dbu}] [expr {double($est_y) / $dbu}] [llength $xs]]

# Controller A sits at the north-east corner of the clk_smp logic, near scan_clk. The 90th percentile keeps a
# few far sinks from pulling it out of the logic.
lassign [sink_locations clk_smp] xs ys
set corner_index [expr {int(0.9 * ([llength $xs] - 1))}]
set smp_x [lindex $xs $corner_index]
set smp_y [lindex $ys $corner_index]
move_cells u_occ_smp.* $smp_x $smp_y
puts [format "controller A at %.1f %.1f" [expr {double($smp_x) / $dbu}] [expr {double($smp_y) / $dbu}]]

# Each fast clock port drives its controller's own flops as well as the multiplexers, so a buffer beside the
# controller takes the long port wire and gives those flops a driven clock.
foreach {port x y} [list clk_smp $smp_x $smp_y clk_est $est_x $est_y] {
  insert_buffer -net [get_nets $port] -buffer_cell $port_clock_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${port}_port_buffer
}

# pclk reaches the APB root switch's functional flops and gate, and sign-off wants a buffer at every switching
# clock port, so a buffer beside the switch takes the port wire as well.
set pclk_xs {}
set pclk_ys {}
foreach iterm [[$block findNet pclk] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend pclk_xs $x
    lappend pclk_ys $y
  }
}
if {[llength $pclk_xs] == 0} {
  fail "pclk drives no cell"
}
set pclk_x [expr {round(([tcl::mathfunc::min {*}$pclk_xs] + [tcl::mathfunc::max {*}$pclk_xs]) / 2.0)}]
set pclk_y [expr {round(([tcl::mathfunc::min {*}$pclk_ys] + [tcl::mathfunc::max {*}$pclk_ys]) / 2.0)}]
insert_buffer -net [get_nets pclk] -buffer_cell $port_clock_buffer \
  -location [list [expr {double($pclk_x) / $dbu}] [expr {double($pclk_y) / $dbu}]] -buffer_name pclk_port_buffer

# CLOCK GATE CLONES
# A gate that drives a large group of registers would hang a deep subtree below one leaf of the tree. Each
# gate is copied instead, one copy per cluster of neighbouring registers, so that the copies sit at the leaves
# and the tree balances them with the ungated registers.
# MACRO OUTLINES
# A group that reaches across an SRAM has its wire routed round the SRAM, since the clock layers cannot cross
# it upright, so the lower levels of a tree split such a group at the SRAM's edges. The outlines are taken a
# little inside, so that an SRAM's own clock pin does not count as a crossing.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_margin [expr {round($clock_macro_margin * $dbu)}]

proc crossed_macro {xs ys} {
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x1 > $mx0 + $::macro_margin && $x0 < $mx1 - $::macro_margin && $y1 > $my0 + $::macro_margin && $y0 < $my1 - $::macro_margin} {
      return $box
    }
  }
  return ""
}

# Members below an SRAM, above it, and beside it.
proc split_at_macro {members box} {
  lassign $box mx0 my0 mx1 my1
  set below {}
  set above {}
  set left {}
  set right {}
  foreach member $members {
    lassign $member item x y
    if {$y <= $my0 + $::macro_margin} {
      lappend below $member
    } elseif {$y >= $my1 - $::macro_margin} {
      lappend above $member
    } elseif {$x <= $mx0 + $::macro_margin} {
      lappend left $member
    } else {
      lappend right $member
    }
  }
  set parts {}
  foreach part [list $below $above $left $right] {
    if {[llength $part] > 0} {
      lappend parts $part
    }
  }
  return $parts
}

# A point inside an SRAM moves to the nearest edge, so that legalisation does not carry it far.
proc outside_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
      set step [expr {round(2.0 * [[ord::get_db_block] getDefUnits])}]
      set moves [list [list [expr {$x - $mx0}] [expr {$mx0 - $step}] $y] [list [expr {$mx1 - $x}] [expr {$mx1 + $step}] $y] \
        [list [expr {$y - $my0}] $x [expr {$my0 - $step}]] [list [expr {$my1 - $y}] $x [expr {$my1 + $step}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc split_by_location {members limit {span 0} {macro_aware 0}} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  if {$macro_aware && [llength $members] > 1} {
    set box [crossed_macro $xs $ys]
    if {$box ne ""} {
      set parts [split_at_macro $members $box]
      if {[llength $parts] > 1} {
        return [concat {*}[lmap part $parts {split_by_location $part $limit $span $macro_aware}]]
      }
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $limit && ($span == 0 || max($width, $height) <= $span)} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  # A group that is too large splits so that the first part holds whole clusters, one that is only too wide
  # splits in half.
  set groups [expr {max(2, int(ceil(double([llength $sorted]) / $limit)))}]
  set first [expr {max(1, ($groups / 2) * [llength $sorted] / $groups)}]
  if {[llength $sorted] > $limit} {
    set first [expr {($groups / 2) * $limit}]
  }
  return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $limit $span $macro_aware] \
    [split_by_location [lrange $sorted $first end] $limit $span $macro_aware]]
}

set gate_master [[ord::get_db] findMaster $clock_gate_master]
set cluster_span [expr {round($cts_cluster_span * $dbu)}]
set gate_span [expr {round($clock_gate_span * $dbu)}]
set clones 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master || [string match u_occ_* [$gate getName]]
      || [string match u_pclk_switch.* [$gate getName]]} {
    continue
  }
  set output_net [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend members [list $iterm $x $y]
    }
  }
  set groups [split_by_location $members $clock_gate_fanout $gate_span 1]
  if {[llength $groups] == 1} {
    continue
  }
  set index 0
  foreach group $groups {
    set xs [lmap member $group {lindex $member 1}]
    set ys [lmap member $group {lindex $member 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$index == 0} {
      set copy $gate
      set net $output_net
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output_net getName]_clone$index"]
      [$copy findITerm GCLK] connect $net
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gate copies added: $clones"
connect_supplies

detailed_placement
estimate_parasitics -placement

# ROOT MULTIPLEXERS
# Each root multiplexer drives a whole tree through one trunk, so it takes the stronger size.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *.u_root_mux.* $name] || [string match u_pclk_mux.* $name]} {
    $inst swapMaster [[ord::get_db] findMaster $root_mux_master]
  }
}

# CLOCK TREES
# Every tree is built by clustering. Registers and macro clock pins that no gate copy drives are taken in
# clusters of at most cts_cluster_size, each with a leaf buffer at its centre, so that a gate copy and a leaf
# buffer sit at the same depth. The leaf drivers are then grouped level by level under buffers at the centre of
# each group, until one root buffer remains for the root multiplexer to drive.
proc add_level {nodes master prefix level limit span} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set drivers {}
  set index 0
  foreach group [split_by_location $nodes $limit $span [expr {$level <= $::clock_macro_levels}]] {
    set xs [lmap node $group {lindex $node 1}]
    set ys [lmap node $group {lindex $node 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    lassign [outside_macros $x $y] x y
    set name ${prefix}_level${level}_$index
    set buffer [odb::dbInst_create $block $cell $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach node $group {
      set iterm [lindex $node 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

set leaf_drivers {}
foreach {domain root} $scan_roots {
  set root_net [[[[domain_root $domain] getInst] findITerm X] getNet]
  set leaves {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[$inst getMaster] eq $gate_master} {
      lappend gates [list $iterm $x $y]
    } else {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$found} {
        set x $pin_x
        set y $pin_y
      }
      lappend leaves [list $iterm $x $y]
    }
  }
  set buffers [add_level $leaves $cts_leaf_buffer ${domain}_tree 1 $cts_cluster_size $cluster_span]
  dict set leaf_drivers $domain [lmap node [concat $buffers $gates] {[lindex $node 0] getInst}]
  # Gate copies and leaf buffers differ in delay, so the level above them takes one kind only. A difference
  # between the kinds is then made up once on the branch, not on every leaf.
  set nodes [add_level $buffers $cts_buffer ${domain}_tree 2 $cts_branch_fanout 0]
  if {[llength $gates] > 0} {
    set nodes [concat $nodes [add_level $gates $cts_buffer ${domain}_gate_tree 2 $cts_branch_fanout 0]]
  }
  set level 3
  while {[llength $nodes] > 1} {
    set nodes [add_level $nodes $cts_buffer ${domain}_tree $level $cts_branch_fanout 0]
    incr level
  }
  set top [lindex $nodes 0 0]
  $top disconnect
  $top connect $root_net
  puts "$domain tree: [llength $leaves] leaf sinks, [llength $gates] gate copies, [expr {$level - 1}] buffer levels"
}

# LONG CLOCK WIRES
# The port nets and the trunks from the root multiplexers get repeaters where the resizer finds them too long.
set_propagated_clock [all_clocks]
read_wire_rc
estimate_parasitics -placement
repair_clock_nets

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
# size at a time for all its undecided buffers, with one estimate per try.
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
      estimate_parasitics -placement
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
        estimate_parasitics -placement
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
    estimate_parasitics -placement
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
    while {1} {
      set driver [driver_of [[clock_input $node] getNet]]
      if {$driver eq "" || ![string match *_tree_level* [[$driver getInst] getName]]} {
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
  estimate_parasitics -placement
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
save_stage 4_1_cts
