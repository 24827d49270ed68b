source [file join [file dirname [info script]] common.tcl]
load_stage 3_1_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TIE SHARING
# The floorplan gives every constant pin a tie cell of its own, so that global placement puts each beside its
# load. Here neighbouring loads, grouped in squares of tie_reach, share the tie cell nearest their centre.
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "tie cell [$inst getName] has no output"
}

set before 0
set after 0
foreach tie [list $tie_low $tie_high] {
  set master [lindex $tie 0]
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr before
    set net [[tie_output $inst] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set location [[$iterm getInst] getLocation]
        lassign $location x y
      }
      set key [list [expr {int(floor($x / ($tie_reach * $dbu)))}] [expr {int(floor($y / ($tie_reach * $dbu)))}]]
      dict lappend loads $key [list $iterm $x $y $inst]
    }
  }

  set used {}
  dict for {key members} $loads {
    set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
    for {set first 0} {$first < [llength $members]} {incr first $tie_max_fanout} {
      set group [lrange $members $first [expr {$first + $tie_max_fanout - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set best ""
      set best_distance 0
      foreach member $group {
        set inst [lindex $member 3]
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      set shared [[tie_output $best] getNet]
      foreach member $group {
        set iterm [lindex $member 0]
        if {[$iterm getNet] ne $shared} {
          $iterm disconnect
          $iterm connect $shared
        }
      }
      dict set used $best 1
    }
  }

  # Ties left without a load go, with their nets.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [dict exists $used $inst]} {
      continue
    }
    set net [[tie_output $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr after [dict size $used]
}

# FANOUT CHECK
set worst 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
    continue
  }
  set fanout [expr {[llength [[[tie_output $inst] getNet] getITerms]] - 1}]
  set worst [expr {max($worst, $fanout)}]
}
puts "tie cells: $before before sharing, $after after, largest fanout $worst"
if {$worst > $tie_max_fanout} {
  fail "a tie cell drives $worst loads"
}

report_cell_count ties
save_stage 3_2_ties
