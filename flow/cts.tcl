source [file join [file dirname [info script]] common.tcl]
load_stage 4_0_resets
set block [ord::get_db_block]
set dbu [$block getDefUnits]

read_constraints $func_sdc
read_wire_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells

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
proc raised_gate {name} {
  foreach pattern $::clock_raised_gates {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# RAISED GATES
# A gate that passes few edges is not copied. It stays whole at its registers' centroid, above a buffer and a
# small tree of its own, so the copies' clock pins no longer take every edge.
set clones 0
set raised_gates {}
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
  if {[raised_gate [$gate getName]]} {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    lassign [outside_macros [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
      [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend raised_gates $gate
    continue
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
puts "clock gate copies added: $clones, gates raised: [llength $raised_gates]"
if {[llength $raised_gates] != $clock_raised_gate_count} {
  fail "[llength $raised_gates] gates match clock_raised_gates, expected $clock_raised_gate_count"
}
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

# A raised gate's registers take leaf clusters and branch levels until one buffer can drive what is left. The
# gate then stands one level above that buffer, so that the gate and the buffer take the place of two levels
# and its registers lie as many cells deep as the others.
proc raised_tree {gate prefix} {
  set net [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend members [list $iterm $x $y]
    }
  }
  set nodes [add_level $members $::cts_leaf_buffer $prefix 1 $::cts_cluster_size [expr {round($::cts_cluster_span * [[ord::get_db_block] getDefUnits])}]]
  set level 2
  while {[llength $nodes] > $::cts_branch_fanout} {
    set nodes [add_level $nodes $::cts_buffer $prefix $level $::cts_branch_fanout 0]
    incr level
  }
  # One buffer under the gate, even where its loads lie on both sides of an SRAM.
  set block [ord::get_db_block]
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  lassign [outside_macros [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]] x y
  set name ${prefix}_level${level}_0
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach node $nodes {
    [lindex $node 0] disconnect
    [lindex $node 0] connect $output
  }
  [$buffer findITerm A] connect $net

  # The gate goes beside its buffer. Left at its registers' centroid, a gate of spread registers drove the wire
  # to the buffer itself (281 um for segment control's configuration gate), and that wire's extracted delay
  # exceeded its estimate.
  $gate setLocation $x $y
  return [expr {$level + 1}]
}

set leaf_drivers {}
set raised_index 0
foreach {domain root} $scan_roots {
  set root_net [[[[domain_root $domain] getInst] findITerm X] getNet]
  set leaves {}
  set gates {}
  set raised {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[$inst getMaster] eq $gate_master && [lsearch -exact $raised_gates $inst] >= 0} {
      set gate_level [raised_tree $inst ${domain}_raised${raised_index}_tree]
      lassign [$inst getLocation] x y
      dict lappend raised $gate_level [list $iterm $x $y]
      puts "[$inst getName] raised to level $gate_level"
      incr raised_index
    } elseif {[$inst getMaster] eq $gate_master} {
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
  while {[llength $nodes] > 1 || [llength [dict keys $raised]] > 0} {
    foreach gate_level [dict keys $raised] {
      if {$gate_level <= $level - 1} {
        set nodes [concat $nodes [dict get $raised $gate_level]]
        dict unset raised $gate_level
      }
    }
    if {[llength $nodes] == 1 && [llength [dict keys $raised]] > 0} {
      # The tree is shorter than a raised gate's branch, so its top node waits one level for the gate.
      set nodes [add_level $nodes $cts_buffer ${domain}_tree $level $cts_branch_fanout 0]
      incr level
      continue
    }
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

save_stage 4_1_trees
