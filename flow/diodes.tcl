# ANTENNA DIODES AT THE SRAMS
# Sourced by the global-route stage and the ECO rounds, after common.tcl.
set macro_diode_near 10.0           ;# um: at the first placement, a pin with a diode on its net this near shares it
set macro_diode_reach 30.0          ;# um: a new diode goes on the free site nearest the pin, at most this far

# The kit's antenna rules count, on each layer, the metal joined to a gate until a diffusion of more than
# 0.16 um2 joins it, the metal and gates inside an SRAM included. An SRAM input has no diffusion of its own on
# the net, and an SRAM output's driver joins the net only on the layer of its pin. The router's own check reads
# the SRAMs' abstracts and can pass a net that the rules fail on the GDS. Every SRAM input pin, and every gate
# that an SRAM output drives, therefore gets an antenna diode on the free site nearest it, which joins the net
# on the lowest layers whatever route the net takes. The procedure runs before global routing and again after
# each repair that can put a new cell on such a net.
proc macro_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $::antenna_diode} {
            lappend targets $load
          }
        }
      }
    }
  }
  return $targets
}

# The pin's centre, in database units.
proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The diode on the pin's net nearest the pin and its distance in database units, or an empty list.
proc nearest_macro_diode {iterm} {
  lassign [pin_centre $iterm] x y
  set best {}
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne $::antenna_diode} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return $best
}

# FREE SITES
# A map of the rows, one character a site: 1 where a cell, a placement blockage or no row lies, 0 where a site
# is free. Cells that a repair has just put down count where they stand. With movable 0, only the cells that a
# diode may not push aside count: antenna diodes, cells not merely PLACED, and the clock network's cells.
proc free_site_map {movable} {
  set block [ord::get_db_block]
  set rows {}
  set site_width 0
  set origin ""
  foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    if {$origin eq "" || $x < $origin} {
      set origin $x
    }
  }
  set core [$block getCoreArea]
  set origin [expr {min($origin, [$core xMin])}]
  set count [expr {([$core xMax] - $origin) / $site_width + 1}]
  set map {}
  set orients {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {![dict exists $map $y]} {
      dict set map $y [string repeat 1 $count]
      dict set orients $y [$row getOrient]
    }
    set first [expr {($x - $origin) / $site_width}]
    set line [dict get $map $y]
    set line [string replace $line $first [expr {$first + [$row getSiteCount] - 1}] [string repeat 0 [$row getSiteCount]]]
    dict set map $y $line
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    if {!$movable && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne $::antenna_diode
        && ![drives_clock $inst]} {
      continue
    }
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    set first [expr {max(0, ([$box xMin] - $origin) / $site_width)}]
    set last [expr {min($count - 1, ([$box xMax] - $origin + $site_width - 1) / $site_width - 1)}]
    if {$last < $first} {
      continue
    }
    dict for {y line} $map {
      if {$y >= [$box yMax] || $y + $height <= [$box yMin]} {
        continue
      }
      dict set map $y [string replace $line $first $last [string repeat 1 [expr {$last - $first + 1}]]]
    }
  }
  return [list $map $orients $origin $site_width $height]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc mark_sites {sites_name row_y first need} {
  upvar 1 $sites_name sites
  set map [lindex $sites 0]
  dict set map $row_y [string replace [dict get $map $row_y] $first [expr {$first + $need - 1}] [string repeat 1 $need]]
  lset sites 0 $map
}

# The free place for a diode nearest a point, within the reach, as {x y orient distance}, or an empty list.
proc nearest_free_place {sites x y width reach} {
  lassign $sites map orients origin site_width height
  set need [expr {($width + $site_width - 1) / $site_width}]
  set gap [string repeat 0 $need]
  set best {}
  set pin_site [expr {int(floor(double($x - $origin) / $site_width))}]
  dict for {row_y line} $map {
    set dy [expr {max($row_y - $y, $y - $row_y - $height, 0)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 3])} {
      continue
    }
    set centre [expr {$pin_site - $need / 2}]
    set after [string first $gap $line [expr {max(0, $centre)}]]
    set before [string last $gap $line [expr {$centre + $need - 1}]]
    foreach first [list $after $before] {
      if {$first < 0} {
        continue
      }
      set left [expr {$origin + $first * $site_width}]
      set dx [expr {max($left - $x, $x - $left - $need * $site_width, 0)}]
      set distance [expr {$dx + $dy}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 3])} {
        set best [list $left $row_y [dict get $orients $row_y] $distance $first $need]
      }
    }
  }
  return $best
}

# Each pin without a diode on its net within keep um gets one on the free site nearest it, at most
# macro_diode_reach away. The first placement keeps macro_diode_near, so that pins of one net share a diode only
# when it lies that near; a later one keeps macro_diode_reach, so that only pins that a repair has moved to a new
# net get a new diode. Where no site within the reach is free, the diode takes the nearest site that only
# movable cells hold and is LOCKED there, so that the next legalisation moves those cells aside; the caller
# releases it after that legalisation (release_macro_diodes). A pin for which neither lies within the reach
# gets its diode beside the pin, left to the next legalisation, and is counted.
set ::macro_diode_forced {}

proc place_macro_diodes {stage keep} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $::antenna_diode]
  if {$master eq "NULL"} {
    fail "no master $::antenna_diode"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set near [expr {round($keep * $dbu)}]
  set reach [expr {round($::macro_diode_reach * $dbu)}]
  set core [$block getCoreArea]
  set sites [free_site_map 1]
  set hard_sites ""
  set index 0
  set added 0
  set kept 0
  set forced 0
  set crowded 0
  foreach iterm [macro_diode_targets] {
    set nearest [nearest_macro_diode $iterm]
    if {$nearest ne "" && [lindex $nearest 1] <= $near} {
      incr kept
      continue
    }
    lassign [pin_centre $iterm] x y
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    set place [nearest_free_place $sites $x $y $width $reach]
    set status PLACED
    if {$place eq ""} {
      if {$hard_sites eq ""} {
        set hard_sites [free_site_map 0]
      }
      set place [nearest_free_place $hard_sites $x $y $width $reach]
      set status LOCKED
    }
    if {$place ne ""} {
      lassign $place left row_y orient distance first need
      $diode setOrient $orient
      $diode setLocation $left $row_y
      $diode setPlacementStatus $status
      mark_sites sites $row_y $first $need
      if {$hard_sites ne ""} {
        mark_sites hard_sites $row_y $first $need
      }
      if {$status eq "LOCKED"} {
        lappend ::macro_diode_forced [$diode getName]
        incr forced
      }
    } else {
      set inst [$iterm getInst]
      set x [expr {$x - $width / 2}]
      if {[[$inst getMaster] isBlock]} {
        # Outside the SRAM, on the side of the pin.
        set box [$inst getBBox]
        if {$y < ([$box yMin] + [$box yMax]) / 2} {
          set y [expr {[$box yMin] - $height}]
        } else {
          set y [$box yMax]
        }
      } else {
        set y [expr {$y - $height / 2}]
      }
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr crowded
    }
    [$diode findITerm A] connect [$iterm getNet]
    incr added
  }
  puts "macro diodes $stage: $added added ($forced on sites that movable cells held, $crowded with no site within $::macro_diode_reach um, left to legalisation), $kept pins with a diode within $keep um"
  return $added
}

# Cells that the locked diodes overlap, which the next legalisation must be free to move.
proc macro_diode_overlaps {} {
  set block [ord::get_db_block]
  set names {}
  foreach name $::macro_diode_forced {
    set box [[$block findInst $name] getBBox]
    foreach inst [$block getInsts] {
      if {[$inst getName] eq $name || [[$inst getMaster] isBlock]} {
        continue
      }
      set other [$inst getBBox]
      if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}

proc release_macro_diodes {} {
  set block [ord::get_db_block]
  foreach name $::macro_diode_forced {
    [$block findInst $name] setPlacementStatus PLACED
  }
  set ::macro_diode_forced {}
}
