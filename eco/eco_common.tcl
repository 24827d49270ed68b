source [file join [file dirname [info script]] .. flow common.tcl]

# ECO FOLDERS
# Every stage of the ECO reads and writes build/eco/flow only. Release 2.0's final database is read, never
# written.
set eco_dir [file join $project_root build eco flow]
set build_dir $eco_dir
set report_dir [file join $eco_dir reports]
file mkdir $build_dir $report_dir
set start_database [file join $project_root build flow 6_final.odb]
set start_def [file join $project_root build flow 6_final.def]
set patch_json [file join $project_root build eco patch patch.json]

# NAMES
# Cells and nets that the ECO adds carry this prefix, apart from the new registers, which take the names that
# synthesis of the patched RTL gives them.
set eco_prefix eco2_
set eco_diode_prefix eco2_antenna_
set touched_file [file join $eco_dir touched_nets.txt]

# CELLS OF THE ECO
set eco_flop_master sg13g2_sdfrbpq_1
set eco_mux_master sg13g2_mux2_1
set eco_select_buffer sg13g2_buf_2      ;# one for each eight read data multiplexers
set eco_macro_buffer sg13g2_buf_4       ;# beside CIR store B's output, which may load 64 fF at most
set placement_window 40.0               ;# um around a target searched for free sites
set eco_max_fanout 8                    ;# the kit's fanout limit, on clock leaves too
set eco_and_master sg13g2_and2_1
set sequencer_registers [list \
  "u_sequencer.starts_behind\\\[0\\\]_reg" \
  "u_sequencer.starts_behind\\\[1\\\]_reg" \
  u_sequencer.newest_aborted_reg]
set new_registers $sequencer_registers
for {set bit 16} {$bit < 32} {incr bit} {
  lappend new_registers "u_apb_regs.read_data\\\[$bit\\\]_reg"
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc eco_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $::eco_prefix* $name] || [lsearch -exact $::new_registers $name] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

# Nets to route again: those on the ECO's cells and those whose pins the insertion changed.
proc eco_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [eco_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[file exists $::touched_file]} {
    set handle [open $::touched_file r]
    foreach name [split [string trim [read $handle]] \n] {
      set net [$block findNet $name]
      if {$name ne "" && $net ne "NULL"} {
        dict set nets $name $net
      }
    }
    close $handle
  }
  return [dict values $nets]
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc write_lines {name lines} {
  set handle [open [file join $::report_dir $name] w]
  puts $handle [join $lines \n]
  close $handle
}

# FREE SITES
# Filler cells count as free sites. A new cell goes to the free run of sites in a row nearest to its target,
# and the fillers under it are removed and listed, so no cell of 2.0 other than a filler is touched.
set removed_fillers {}

proc overlaps {box xmin ymin xmax ymax} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 < $xmax && $xmin < $bx1 && $by0 < $ymax && $ymin < $by1}]
}

proc place_near {insts x y} {
  set block [ord::get_db_block]
  set window [expr {round($::placement_window * [$block getDbUnitsPerMicron])}]
  set xlo [expr {$x - $window}]
  set xhi [expr {$x + $window}]
  set ylo [expr {$y - $window}]
  set yhi [expr {$y + $window}]

  set pending {}
  foreach inst $insts {
    dict set pending [$inst getName] 1
  }
  set taken {}
  set fillers {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [dict exists $pending [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![overlaps $corners $xlo $ylo $xhi $yhi]} {
      continue
    }
    if {[is_filler $inst]} {
      lappend fillers [list $inst $corners]
    } else {
      lappend taken $corners
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $ylo && [$box yMax] <= $yhi} {
      lappend rows $row
    }
  }

  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set row_y [$box yMin]
      set site [[$row getSite] getWidth]
      if {[$box yMax] - $row_y != $height} {
        continue
      }
      set start [expr {max([$box xMin], $xlo)}]
      set end [expr {min([$box xMax], $xhi)}]
      set used {}
      foreach corners $taken {
        if {[overlaps $corners $start $row_y $end [$box yMax]]} {
          lappend used [list [lindex $corners 0] [lindex $corners 2]]
        }
      }
      lappend used [list $end $end]
      set free_from $start
      foreach span [lsort -integer -index 0 $used] {
        lassign $span used_from used_to
        set gap_end [expr {min($used_from, $end)}]
        if {$gap_end - $free_from >= $width} {
          # Nearest site start inside the gap, on the row's site grid
          set want [expr {max($free_from, min($gap_end - $width, $x - $width / 2))}]
          set origin [$box xMin]
          set site_x [expr {$origin + (($want - $origin + $site - 1) / $site) * $site}]
          if {$site_x + $width > $gap_end} {
            set site_x [expr {$origin + (($want - $origin) / $site) * $site}]
          }
          if {$site_x >= $free_from && $site_x + $width <= $gap_end} {
            set cost [expr {abs($site_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $site_x $row_y [$row getOrient]]
            }
          }
        }
        set free_from [expr {max($free_from, $used_to)}]
      }
    }
    if {$best eq ""} {
      fail "no free sites for [$inst getName] within $::placement_window um of ([um $x], [um $y])"
    }
    lassign $best cost site_x row_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus PLACED
    set corners [list $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $height}]]
    lappend taken $corners

    set kept {}
    foreach item $fillers {
      lassign $item filler filler_corners
      if {[overlaps $filler_corners {*}$corners]} {
        lassign [$filler getLocation] filler_x filler_y
        lappend ::removed_fillers [list [$filler getName] [[$filler getMaster] getName] [um $filler_x] [um $filler_y]]
        odb::dbInst_destroy $filler
      } else {
        lappend kept $item
      }
    }
    set fillers $kept
  }
}

# Gaps left beside the new cells are filled again, under a prefix of the step's own.
proc refill {step} {
  set before [llength [[ord::get_db_block] getInsts]]
  filler_placement -prefix eco_${step}_fill_ $::fill_cells
  connect_supplies
  return [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
}

proc placed_lines {insts} {
  set lines {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    lassign [$inst getLocation] x y
    lappend lines [format "  %-48s %-22s %10s %10s %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
  }
  return $lines
}

proc filler_lines {} {
  set lines {}
  foreach item $::removed_fillers {
    lappend lines [format "  %-24s %-16s %10s %10s" {*}$item]
  }
  return $lines
}

# COMPARISON WITH RELEASE 2.0
# The start database is read into a database of its own. Every 2.0 instance that is still there must keep its
# master, place and orientation; removed instances are listed apart from fillers.
proc compare_with_start {} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $::start_database
  set start [[$database getChip] getBlock]
  set block [ord::get_db_block]
  set result [dict create moved {} removed {} fillers_removed {} added {}]
  foreach inst [$start getInsts] {
    set name [$inst getName]
    set now [$block findInst $name]
    if {$now eq "NULL"} {
      if {[is_filler $inst]} {
        dict lappend result fillers_removed $name
      } else {
        dict lappend result removed $name
      }
      continue
    }
    if {[[$inst getMaster] getName] ne [[$now getMaster] getName] || [$inst getLocation] ne [$now getLocation] \
      || [$inst getOrient] ne [$now getOrient]} {
      dict lappend result moved $name
    }
  }
  foreach inst [$block getInsts] {
    if {[$start findInst [$inst getName]] eq "NULL"} {
      dict lappend result added $inst
    }
  }
  return [list $result $database]
}
