set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow settings.tcl]

set placed_db [file join $build_dir 3_4_repair.odb]
if {[info exists ::env(CHECK_DB)]} {
  set placed_db [file normalize $::env(CHECK_DB)]
}
set start_db [file join [file dirname $placed_db] 2_2_scan.odb]
if {[info exists ::env(CHECK_START_DB)]} {
  set start_db [file normalize $::env(CHECK_START_DB)]
}

set passed 0
set failed 0
proc result {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
    incr ::passed
  } else {
    puts "FAIL $item: $detail"
    incr ::failed
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  # One database unit of slack, because the floorplan rounds half units to the grid.
  set slack 0.001
  return [expr {$ox0 <= $ix0 + $slack && $oy0 <= $iy0 + $slack && $ox1 >= $ix1 - $slack && $oy1 >= $iy1 - $slack}]
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc load {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  foreach chip [[ord::get_db] getChips] {
    odb::dbChip_destroy $chip
  }
  read_db $path
}

if {[catch {
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# START UTILIZATION
if {[catch {
  load $start_db
  set block [ord::get_db_block]
  set core [box_um [$block getCoreArea]]
  set area 0.0
  foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  lassign $core cx0 cy0 cx1 cy1
  set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $keepout_size * $keepout_size}]
  set utilization [expr {100.0 * $area / $free}]
  set target [expr {100.0 * $core_utilization}]
  result [expr {abs($utilization - $target) <= 0.5}] utilization [format "%.2f%% at the start against %.1f%%, cells after the scan swap and macros over the core less the keep-out" $utilization $target]
} message]} {
  result 0 utilization "cannot read the start database: $message"
}

if {[catch {load $placed_db} message]} {
  result 0 database "cannot read $placed_db: $message"
  puts "floorplan check: $passed passed, $failed failed"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core cx0 cy0 cx1 cy1
lassign $die dx0 dy0 dx1 dy1

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] placement "$unplaced instances unplaced"

# KEEP-OUT
set centre_x [expr {($cx0 + $cx1) / 2.0}]
set keepout [list [expr {$centre_x - $keepout_size / 2.0}] $cy0 [expr {$centre_x + $keepout_size / 2.0}] [expr {$cy0 + $keepout_size}]]
set guarded [list [expr {[lindex $keepout 0] - $keepout_halo}] $cy0 [expr {[lindex $keepout 2] + $keepout_halo}] [expr {[lindex $keepout 3] + $keepout_halo}]]

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [box_um [$blockage getBBox]] $guarded]} {
    set placement_blocked 1
  }
}
result $placement_blocked keepout_placement_blockage [format "%.1f x %.1f um at x %.1f on the south core edge, halo %.0f um" $keepout_size $keepout_size [lindex $keepout 0] $keepout_halo]

foreach layer_name $keepout_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers [box_um $box] $guarded]} {
      set blocked 1
    }
  }
  result $blocked keepout_routing_blockage_$layer_name "routing blockage over the keep-out and its halo"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $guarded]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] keepout_cells "[llength $intruders] instances inside [lrange $intruders 0 4]"

set wires_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[lsearch -exact $keepout_layers [$layer getName]] >= 0 && [overlaps [box_um $wire] $keepout]} {
        incr wires_inside
      }
    }
  }
}
result [expr {$wires_inside == 0}] keepout_wires "$wires_inside supply shapes on [join $keepout_layers {, }] inside the keep-out"

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $guarded]} {
    incr rows_inside
  }
}
result [expr {$rows_inside == 0}] keepout_rows "$rows_inside rows cross the keep-out"

# PIN SIDES
set sides {
  west {clk_smp rst_smp_n smp_*}
  north {clk_est rst_est_n sts_* scan_*}
  east {pclk presetn res_* apb_*}
}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set actual none
  foreach pin [$bterm getBPins] {
    lassign [box_um [$pin getBBox]] px0 py0 px1 py1
    if {$px0 <= $dx0} {
      set actual west
    } elseif {$px1 >= $dx1} {
      set actual east
    } elseif {$py1 >= $dy1} {
      set actual north
    } elseif {$py0 <= $dy0} {
      set actual south
    }
  }
  incr count
  if {$expected eq "" || $actual ne $expected} {
    lappend misplaced "$name ($actual, expected [expr {$expected eq {} ? {unknown} : $expected}])"
  }
}
result [expr {[llength $misplaced] == 0 && $count > 0}] pin_sides "$count ports, [llength $misplaced] on the wrong side [lrange $misplaced 0 4]"

# MACROS
# Pins lie on the bottom edge of every SRAM, so R0 faces down and MX faces up.
set plan {
  u_seg_ram0 {RM_IHPSG13_1P_512x64_c2_bm_bist R0}
  u_seg_ram1 {RM_IHPSG13_1P_512x64_c2_bm_bist R0}
  u_seg_ram2 {RM_IHPSG13_1P_512x64_c2_bm_bist MX}
  u_seg_ram3 {RM_IHPSG13_1P_512x64_c2_bm_bist MX}
  u_side_ram0 {RM_IHPSG13_1P_256x48_c2_bm_bist MX}
  u_side_ram1 {RM_IHPSG13_1P_256x48_c2_bm_bist R0}
  u_side_ram2 {RM_IHPSG13_1P_256x48_c2_bm_bist MX}
  u_side_ram3 {RM_IHPSG13_1P_256x48_c2_bm_bist R0}
  u_cir_ram_a {RM_IHPSG13_2P_256x32_c2_bm_bist MX}
  u_cir_ram_b {RM_IHPSG13_2P_256x32_c2_bm_bist MX}
}
set boxes {}
set orientations {}
dict for {instance expected} $plan {
  lassign $expected master orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$instance.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result 0 macro_$instance "[llength $found] instances of $master under $instance"
    continue
  }
  set inst [lindex $found 0]
  set box [box_um [$inst getBBox]]
  dict set boxes $instance $box
  dict set orientations $instance [$inst getOrient]
  set inside [covers $core $box]
  set status [$inst getPlacementStatus]
  result [expr {[$inst getOrient] eq $orientation && $inside && $status in {FIRM LOCKED COVER}}] macro_$instance \
    [format "%s %s at %.1f %.1f, expected %s, %s" $master [$inst getOrient] [lindex $box 0] [lindex $box 1] $orientation $status]
}

# The strip in front of each pin edge must stay clear of other macros and inside the core. Where two pin
# edges face each other the channel must hold both rows of capture registers.
dict for {instance box} $boxes {
  lassign $box x0 y0 x1 y1
  if {[dict get $orientations $instance] eq "MX"} {
    set strip [list $x0 $y1 $x1 [expr {$y1 + $facing_channel}]]
  } else {
    set strip [list $x0 [expr {$y0 - $facing_channel}] $x1 $y0]
  }
  set blockers {}
  dict for {other obox} $boxes {
    if {$other ne $instance && [overlaps $strip $obox]} {
      lappend blockers $other
    }
  }
  set clear [expr {[covers $core $strip] && [llength $blockers] == 0}]
  set shared {}
  dict for {other obox} $boxes {
    if {$other eq $instance || [dict get $orientations $other] eq [dict get $orientations $instance]} {
      continue
    }
    lassign $obox ox0 oy0 ox1 oy1
    if {$ox0 >= $x1 || $x0 >= $ox1} {
      continue
    }
    if {[dict get $orientations $instance] eq "MX" && $oy0 >= $y1 && $oy0 - $y1 < $capture_channel} {
      lappend shared "$other [format %.1f [expr {$oy0 - $y1}]] um"
    }
  }
  result [expr {$clear && [llength $shared] == 0}] macro_channel_$instance \
    "pin edge faces [expr {[dict get $orientations $instance] eq {MX} ? {north} : {south}}] with $facing_channel um clear [expr {$blockers eq {} ? {} : "blocked by $blockers"}] [expr {$shared eq {} ? {} : "shared channel too narrow: $shared"}]"
}

# SCAN
# The net name at the root of a buffer tree, or NULL.
proc buffered_from {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return NULL
    }
    if {[$net getBTerms] ne ""} {
      return [$net getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set scan_ok [expr {$scan_chains == 8 && $scan_master eq "sg13g2_sdfrbpq_1"}]
result $scan_ok scan_settings "$scan_chains chains of $scan_master"
set plain {}
set scanned 0
set enable_missing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scanned
    set enable [$inst findITerm SCE]
    if {[buffered_from [$enable getNet]] ne $scan_enable_port} {
      incr enable_missing
    }
  } elseif {[string match sg13g2_*df* $master]} {
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain [$inst getName]
    }
  }
}
result [expr {[llength $plain] == 0 && $scanned > 0}] scan_flops "$scanned scan flops, [llength $plain] plain flops outside the controllers [lrange $plain 0 4]"
result [expr {$enable_missing == 0}] scan_enable "$enable_missing scan flops without $scan_enable_port on SCE"

# ROUTING LAYERS
set signal_layers {}
set reached 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $min_signal_layer} {
    set reached 1
  }
  if {$reached} {
    lappend signal_layers [$layer getName]
  }
  if {[$layer getName] eq $max_signal_layer} {
    set reached 0
  }
}
result [expr {$max_signal_layer eq "Metal5" && [lsearch -exact {Metal1 Metal2} $min_signal_layer] >= 0}] signal_layer_settings "signals on $min_signal_layer to $max_signal_layer"

set grid_layers {}
set stray {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set name [[$wire getTechLayer] getName]
      if {[lsearch -exact $grid_layers $name] < 0} {
        lappend grid_layers $name
      }
      # Via stacks from Metal1 to TopMetal1 leave small Metal5 landing pads, marked DRCFILL, in the cell area.
      if {$name eq "Metal5" && [$wire getWireShapeType] ne "DRCFILL"} {
        # A strap may end inside the macro halo, where no cell is placed.
        set over_macro 0
        dict for {instance box} $boxes {
          lassign $box x0 y0 x1 y1
          set reach [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
          if {[covers $reach [box_um $wire]]} {
            set over_macro 1
          }
        }
        if {!$over_macro} {
          lappend stray "Metal5 off the macros"
        }
      }
      if {$name ni {Metal1 Metal4 Metal5 TopMetal1}} {
        lappend stray "$name [$net getName]"
      }
    }
  }
}
result [expr {[llength $stray] == 0 && [lsearch -exact $grid_layers TopMetal1] >= 0 && [lsearch -exact $grid_layers Metal5] >= 0}] grid_layers \
  "grid on [lsort $grid_layers], [llength $stray] shapes out of place [lrange [lsort -unique $stray] 0 4]"

set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[lsearch -exact $signal_layers [[$box getTechLayer] getName]] < 0} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
# Routed wires, on a routed database: no segment may lie above the top signal layer. Segments on Metal1 are the
# router's pin access and stand.
set above {}
set reached 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {$reached} {
    lappend above [$layer getName]
  }
  if {[$layer getName] eq $max_signal_layer} {
    set reached 1
  }
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $decoder begin $wire
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT] \
        && [lsearch -exact $above [[$decoder getLayer] getName]] >= 0} {
      incr high_wires
    }
  }
}
result [expr {[lsort -unique $supply_pins] eq "TopMetal1"}] supply_pins "supply pins on [lsort -unique $supply_pins]"
result [expr {[llength $high_pins] == 0 && $high_wires == 0}] signal_layers "[llength $high_pins] ports and $high_wires signal shapes outside [join $signal_layers {, }]"

} message]} {
  result 0 script "stopped: $message"
}
puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
