# RESET TREES
# Sourced by the tree stage once the controllers are placed. Placement repair has buffered each reset net as
# chains of small buffers. Those buffers are removed, every synchronizer moves beside the centroid of its sinks,
# on the side of its clock's root, and each reset net is rebuilt as a tree: leaves clustered by location with
# at most reset_fanout loads, branch nodes of at most reset_fanout children, and a trunk buffer at the sinks'
# centroid. Each level of a tree takes the smallest buffer size that meets reset_sizing_slew at the slow corner.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc reset_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $points]
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# A point inside an SRAM or its halo moves to the nearest free edge, and every point stays in the core.
proc free_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {round($::reset_macro_margin * [[ord::get_db_block] getDefUnits])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      set inside {}
      foreach move $moves {
        lassign $move distance mx my
        if {$mx >= [$core xMin] && $mx <= [$core xMax] && $my >= [$core yMin] && $my <= [$core yMax]} {
          lappend inside $move
        }
      }
      lassign [lindex [lsort -real -index 0 $inside] 0] distance x y
    }
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $margin)}]
  return [list $x $y]
}

# Items are {x y payload}. They are cut in two along the wider spread, in proportion to the groups that each
# half will hold, until every group holds at most limit items and, where span is given, spans at most span.
proc spread {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_groups {items limit {span 0}} {
  set count [llength $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  lassign [spread $items] spread_x spread_y
  if {$groups <= 1} {
    if {$count == 1 || $span == 0 || max($spread_x, $spread_y) <= $span} {
      return [list $items]
    }
    set groups 2
  }
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set first [expr {round(double($count) * $first_groups / $groups)}]
  set first [expr {min($first, $limit * $first_groups)}]
  set first [expr {max($first, $count - $limit * ($groups - $first_groups))}]
  return [concat [split_groups [lrange $sorted 0 $first-1] $limit $span] [split_groups [lrange $sorted $first end] $limit $span]]
}

# A buffer's output net takes the buffer's name with "_net". A net named like an instance makes a SPEF reader
# take the net's internal nodes (NET:N) for that instance's pins, and a Verilog reader stops on the double name.
proc reset_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [free_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $inst
}

# SYNCHRONIZERS
# Each synchronizer's cells, the AND of two pins in front of it included, and its sinks.
set sync_cells {}
set sync_sinks {}
foreach sync $reset_synchronizers {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$sync.*" $name] || $name eq "${sync}_and.u_cell"} {
      lappend cells $inst
    }
  }
  if {[llength $cells] < 5} {
    fail "synchronizer $sync has [llength $cells] cells"
  }
  dict set sync_cells $sync $cells
}

# ROOTS AND THEIR DISTRIBUTION
set reset_roots [reset_root_nets]
set removed 0
set sinks_of {}
foreach {label net} $reset_roots {
  lassign [reset_distribution $net] buffers sinks
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  dict set sinks_of $label $sinks
  puts [format "reset %-18s %5d sinks, %4d repair buffers removed" $label [llength $sinks] [llength $buffers]]
}
puts "repair buffers removed from the reset nets: $removed"

# SYNCHRONIZER PLACEMENT
# A synchronizer goes reset_sync_offset from the centroid of its sinks towards its domain's root multiplexer,
# so that its clock wire is short and its trunk reaches the middle of its loads.
foreach sync $reset_synchronizers {
  set points [lmap iterm [dict get $sinks_of $sync] {reset_location $iterm}]
  lassign [centroid $points] cx cy
  set domain [dict get $reset_sync_domains $sync]
  lassign [[domain_root $domain] getAvgXY] found rx ry
  set distance [expr {hypot($rx - $cx, $ry - $cy)}]
  set offset [expr {min($reset_sync_offset * $dbu, $distance)}]
  set x $cx
  set y $cy
  if {$distance > 0} {
    set x [expr {round($cx + ($rx - $cx) * $offset / $distance)}]
    set y [expr {round($cy + ($ry - $cy) * $offset / $distance)}]
  }
  lassign [free_point $x $y] x y
  foreach inst [dict get $sync_cells $sync] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "synchronizer %-16s at %.1f %.1f um, sinks' centroid %.1f %.1f, root %.1f %.1f" $sync \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
    [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}]]
}

# TREES
# The port nets' sinks have moved with the synchronizers, so their locations are read only now.
set reset_tree_buffers {}
foreach {label net} $reset_roots {
  set sinks [dict get $sinks_of $label]
  set nodes {}
  foreach iterm $sinks {
    lappend nodes [concat [reset_location $iterm] [list $iterm]]
  }
  set span [expr {round($reset_leaf_span * $dbu)}]
  if {[llength $sinks] <= $reset_fanout && [tcl::mathfunc::max {*}[spread $nodes]] <= $span} {
    puts [format "reset %-18s %5d sinks, driven directly" $label [llength $sinks]]
    continue
  }
  set prefix "reset_[string map {. _} $label]"
  set level 0
  set branch_span [expr {round($reset_branch_span * $dbu)}]
  # A branch net that spans the die has a slew that no buffer size mends (0.573 ns behind sg13g2_buf_16 on
  # 1,797 um), so the branch levels are also split by span. A level in which no two nodes lie within the span
  # would only add a buffer per node, so the span doubles instead.
  while {1} {
    if {$level > 0 && [llength $nodes] <= $reset_fanout && [tcl::mathfunc::max {*}[spread $nodes]] <= $branch_span} {
      break
    }
    set groups [split_groups $nodes $reset_fanout [expr {$level == 0 ? $span : $branch_span}]]
    if {$level > 0 && [llength $groups] == [llength $nodes]} {
      set branch_span [expr {2 * $branch_span}]
      continue
    }
    if {$level > 0 && [llength $groups] == 1} {
      break
    }
    incr level
    set next {}
    set index 0
    foreach group $groups {
      lassign [centroid $group] x y
      set name "${prefix}_level${level}_$index"
      set inst [reset_buffer $name [lindex $reset_buffer_sizes 0] $x $y $net]
      set output [[$inst findITerm X] getNet]
      foreach item $group {
        set load [lindex $item 2]
        if {$level > 1} {
          set load [$load findITerm A]
        }
        $load disconnect
        $load connect $output
      }
      lappend next [list {*}[lrange [$inst getLocation] 0 1] $inst]
      dict lappend reset_tree_buffers $label.$level $inst
      incr index
    }
    set nodes $next
  }
  incr level
  lassign [centroid $nodes] x y
  set trunk [reset_buffer "${prefix}_trunk" [lindex $reset_buffer_sizes end] $x $y $net]
  foreach item $nodes {
    [[lindex $item 2] findITerm A] disconnect
    [[lindex $item 2] findITerm A] connect [[$trunk findITerm X] getNet]
  }
  dict lappend reset_tree_buffers $label.$level $trunk
  puts [format "reset %-18s %5d sinks, %d levels and a trunk" $label [llength $sinks] [expr {$level - 1}]]
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# LEVEL SIZING
# From the leaves up, so that each level sees its children's final input capacitance. The buffers of one level
# of one tree share the smallest size with which every load's transition meets reset_sizing_slew.
proc level_slew {insts} {
  set worst 0.0
  foreach inst $insts {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set depth [tcl::mathfunc::max {*}[lmap key [dict keys $reset_tree_buffers] {lindex [split $key .] end}]]
set chosen {}
for {set level 1} {$level <= $depth} {incr level} {
  set undecided [lmap key [dict keys $reset_tree_buffers] {expr {[lindex [split $key .] end] == $level ? $key : [continue]}}]
  foreach size $reset_buffer_sizes {
    if {[llength $undecided] == 0} {
      break
    }
    foreach key $undecided {
      foreach inst [dict get $reset_tree_buffers $key] {
        replace_cell [$inst getName] $size
      }
    }
    # A full delay update, since the slews read after a batch of replacements can be those of the size before.
    estimate_parasitics -placement
    sta::find_delays
    set left {}
    foreach key $undecided {
      set slew [level_slew [dict get $reset_tree_buffers $key]]
      if {$size eq [lindex $reset_buffer_sizes end] || $slew <= $reset_sizing_slew} {
        dict set chosen $key [list $size $slew]
      } else {
        lappend left $key
      }
    }
    set undecided $left
  }
}
detailed_placement
estimate_parasitics -placement

# REPORT
set handle [open [file join $report_dir reset_trees.rpt] w]
puts $handle [format "%-22s %5s %6s %-14s %6s" tree level count size slew_ns]
set counts {}
foreach key [lsort -dictionary [dict keys $chosen]] {
  lassign [dict get $chosen $key] size slew
  set count [llength [dict get $reset_tree_buffers $key]]
  set label [join [lrange [split $key .] 0 end-1] .]
  set level [lindex [split $key .] end]
  puts $handle [format "%-22s %5s %6d %-14s %6.3f" $label $level $count $size $slew]
  dict incr counts $size $count
}
set total 0
dict for {size count} $counts {
  puts $handle [format "total %-14s %5d" $size $count]
  incr total $count
}
puts $handle "reset tree buffers $total, repair buffers removed $removed"
close $handle
puts [exec cat [file join $report_dir reset_trees.rpt]]
