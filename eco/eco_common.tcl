source [file join [file dirname [info script]] .. flow common.tcl]

# ECO FOLDERS
# Every stage of the ECO reads and writes ECO_DIR only. Release 1.0's final database is read, never written.
set eco_dir [file join $project_root build eco flow]
if {[info exists ::env(ECO_DIR)] && $::env(ECO_DIR) ne ""} {
  set eco_dir [file normalize $::env(ECO_DIR)]
}
set build_dir $eco_dir
set report_dir [file join $eco_dir reports]
file mkdir $build_dir $report_dir
set start_database [file join $project_root build flow 6_final.odb]

set eco_threads 4
if {[info exists ::env(ECO_THREADS)] && $::env(ECO_THREADS) ne ""} {
  set eco_threads $::env(ECO_THREADS)
}
set_thread_count $eco_threads

# CONSTRAINTS OF RELEASE 1.1
set eco_constraints_dir [file join $constraints_dir eco1]
foreach mode $modes {
  set eco_sdc($mode) [file join $eco_constraints_dir ${design_name}_eco1_$mode.sdc]
}

# ROOT SWITCHES
# Instance prefix, root multiplexer of 1.0 and the domain's reset pin.
set eco_roots {
  u_occ_smp.u_switch  u_occ_smp.u_root_mux.u_cell  rst_smp_n
  u_occ_est.u_switch  u_occ_est.u_root_mux.u_cell  rst_est_n
  u_pclk_switch       u_pclk_mux.u_cell            presetn
}
set eco_flop_master sg13g2_dfrbpq_1
set eco_gate_master sg13g2_slgcp_1
set eco_or_master sg13g2_or2_1
set eco_inverter_master sg13g2_inv_1
set eco_tie_master sg13g2_tielo

# ECO PLACEMENT AND REPAIR
set placement_window 40.0          ;# um around a target searched for free sites
set eco_max_fanout 8               ;# the kit's fanout limit, on clocks too
set eco_clock_buffer $cts_leaf_buffer
set eco_hold_cell $sram_hold_cell
set eco_hold_rounds 4

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Cells of the ECO: the switches, the repair cells that carry a switch prefix too, and antenna diodes.
set eco_diode_prefix eco_antenna_

proc eco_instances {} {
  set patterns [list $::eco_diode_prefix*]
  foreach {prefix mux reset} $::eco_roots {
    lappend patterns $prefix.*
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc eco_nets {} {
  set nets {}
  foreach inst [eco_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

proc write_lines {name lines} {
  set handle [open [file join $::report_dir $name] w]
  puts $handle [join $lines \n]
  close $handle
}

# FREE SITES
# Filler cells count as free sites. A new cell goes to the free run of sites in a row nearest to its target,
# and the fillers under it are removed and listed, so no cell of 1.0 other than a filler is touched.
set removed_fillers {}

proc overlaps {box xmin ymin xmax ymax} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 < $xmax && $xmin < $bx1 && $by0 < $ymax && $ymin < $by1}]
}

proc place_near {insts x y} {
  set block [ord::get_db_block]
  set window [expr {round($::placement_window * [$block getDefUnits])}]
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

# COMPARISON WITH RELEASE 1.0
# The start database is read into a database of its own. Every 1.0 instance must keep its master, place and
# orientation, and only fillers may be gone.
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
