source [file join [file dirname [info script]] common.tcl]

read_views
read_timing_views
read_verilog $synth_netlist
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# AREA AFTER THE SCAN SWAP
set scan_area [expr {[um [[[ord::get_db] findMaster $scan_master] getWidth]] * [um [[[ord::get_db] findMaster $scan_master] getHeight]]}]
set swapped [scan_candidates $block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach inst $swapped {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + $scan_area - [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Every constant macro input gets its own tie cell below, so count them now.
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_area [expr {[um [$tie_master getWidth]] * [um [$tie_master getHeight]]}]
set tie_loads 0
foreach inst [$block getInsts] {
  if {[lsearch -exact [list [lindex $tie_low 0] [lindex $tie_high 0]] [[$inst getMaster] getName]] >= 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr tie_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
}
set cell_area [expr {$cell_area + $tie_loads * $tie_area}]

# CORE SIZE
set keepout_area [expr {$keepout_size * $keepout_size}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization + $keepout_area}]
set core_site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [um [$core_site getWidth]]
set row_height [um [$core_site getHeight]]
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "cell area after scan swap %.0f um2, macros %.0f um2, ties %d" $cell_area $macro_area $tie_loads]
puts [format "core %.2f x %.2f um" $core_width $core_height]

# MACRO FIT
set seg [[ord::get_db] findMaster $seg_master]
set side [[ord::get_db] findMaster $side_master]
set cir [[ord::get_db] findMaster $cir_master]
set seg_w [um [$seg getWidth]]
set seg_h [um [$seg getHeight]]
set side_w [um [$side getWidth]]
set side_h [um [$side getHeight]]
set cir_w [um [$cir getWidth]]
set cir_h [um [$cir getHeight]]

set north_stack [expr {$seg_h + $capture_channel + 2 * $side_h + $pair_gap}]
set south_stack [expr {$seg_h + $facing_channel + $cir_h}]
set band [expr {$core_height - $north_stack - $south_stack}]
if {$band < $min_band_height} {
  fail [format "core height %.1f leaves a band of %.1f um between the macro rows" $core_height $band]
}
if {$core_width < 2 * $seg_w + $keepout_size + 2 * $keepout_halo + 2 * $macro_halo} {
  fail [format "core width %.1f cannot hold the south row around the keep-out" $core_width]
}
if {$core_width < 2 * $cir_w + $centre_gap + 2 * $macro_halo} {
  fail [format "core width %.1f cannot hold the CIR stores" $core_width]
}

# The core edges fall on the site and row grid.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site [$core_site getName]

# Tracks on the cell grid in both directions speed up routing. The top layers keep the kit's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set centre_x [expr {($x0 + $x1) / 2.0}]

proc find_macro {master instance} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$instance.*" [$inst getName]]} {
      return [$inst getName]
    }
  }
  fail "no $master under $instance"
}

proc put_macro {master instance x y orientation} {
  set name [find_macro $master $instance]
  set grid [expr {double([[ord::get_db_tech] getManufacturingGrid]) / $::dbu}]
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

# Each pin edge sits in the middle of a row. On a row boundary the rail's via stacks up to TopMetal1 leave
# Metal2 pads right in front of the pins, which the detailed router cannot get past. The shift moves a macro
# away from the row or channel that it was placed against, so no channel gets narrower.
proc mid_row_shift {edge direction} {
  set offset [expr {fmod($edge - $::y0, $::row_height)}]
  set shift [expr {$direction > 0 ? fmod($::row_height * 1.5 - $offset, $::row_height) : fmod($offset + $::row_height / 2.0, $::row_height)}]
  return [expr {$direction * $shift}]
}

# North row, pins down toward the centre
set seg_north_y [expr {$y1 - $seg_h}]
set seg_north_y [expr {$seg_north_y + [mid_row_shift $seg_north_y -1]}]
put_macro $seg_master u_seg_ram0 $x0 $seg_north_y R0
put_macro $seg_master u_seg_ram1 [expr {$x1 - $seg_w}] $seg_north_y R0

# Side stores back to back at each end, the upper one facing the north capture channel
set side_upper_y [expr {$seg_north_y - $capture_channel - $side_h}]
set side_upper_y [expr {$side_upper_y + [mid_row_shift [expr {$side_upper_y + $side_h}] -1]}]
set side_lower_y [expr {$side_upper_y - $pair_gap - $side_h}]
set side_lower_y [expr {$side_lower_y + [mid_row_shift $side_lower_y -1]}]
put_macro $side_master u_side_ram0 $x0 $side_upper_y MX
put_macro $side_master u_side_ram1 $x0 $side_lower_y R0
put_macro $side_master u_side_ram2 [expr {$x1 - $side_w}] $side_upper_y MX
put_macro $side_master u_side_ram3 [expr {$x1 - $side_w}] $side_lower_y R0

# South row, pins up, either side of the keep-out
set seg_south_y [expr {$y0 + [mid_row_shift [expr {$y0 + $seg_h}] 1]}]
put_macro $seg_master u_seg_ram2 $x0 $seg_south_y MX
put_macro $seg_master u_seg_ram3 [expr {$x1 - $seg_w}] $seg_south_y MX

# CIR stores face the centre band across the south capture channel
set cir_y [expr {$seg_south_y + $seg_h + $facing_channel}]
set cir_y [expr {$cir_y + [mid_row_shift [expr {$cir_y + $cir_h}] 1]}]
put_macro $cir_master u_cir_ram_a [expr {$centre_x - $centre_gap / 2.0 - $cir_w}] $cir_y MX
put_macro $cir_master u_cir_ram_b [expr {$centre_x + $centre_gap / 2.0}] $cir_y MX

check_macros

# HALOS
# A macro keeps the full halo on its three pinless sides but only a narrow strip on its pin side, so that the
# capture flops can sit at the pins.
set pin_side_halo 2.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set lx [expr {[um [$box xMin]] - $macro_halo}]
  set ux [expr {[um [$box xMax]] + $macro_halo}]
  set ly [expr {[um [$box yMin]] - ($pins_up ? $macro_halo : $pin_side_halo)}]
  set uy [expr {[um [$box yMax]] + ($pins_up ? $pin_side_halo : $macro_halo)}]
  set lx [expr {max($lx, $x0)}]
  set ux [expr {min($ux, $x1)}]
  set ly [expr {max($ly, $y0)}]
  set uy [expr {min($uy, $y1)}]
  odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
}

# KEEP-OUT
set keepout_x0 [expr {$centre_x - $keepout_size / 2.0}]
set blocked [list [expr {$keepout_x0 - $keepout_halo}] $y0 [expr {$keepout_x0 + $keepout_size + $keepout_halo}] [expr {$y0 + $keepout_size + $keepout_halo}]]
set blocked_dbu [lmap value $blocked {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$blocked_dbu
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$blocked_dbu
}
puts [format "keep-out %.2f %.2f %.2f %.2f with halo" {*}$blocked]

# Rows end at the macros and the keep-out, so that no Metal1 rail enters them.
cut_rows -halo_width_x 0.0 -halo_width_y 0.0
lassign $blocked_dbu cut_x0 cut_y0 cut_x1 cut_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1 || [$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1} {
    continue
  }
  set row_site [$row getSite]
  set step [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set row_y [lindex [$row getOrigin] 1]
  set left_sites [expr {([$box xMin] < $cut_x0) ? ($cut_x0 - [$box xMin]) / $step : 0}]
  set right_start [expr {[$box xMin] + int(ceil(double($cut_x1 - [$box xMin]) / $step)) * $step}]
  set right_sites [expr {($right_start < [$box xMax]) ? ([$box xMax] - $right_start) / $step : 0}]
  set left_x [$box xMin]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $left_x $row_y $orient HORIZONTAL $left_sites $step
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_start $row_y $orient HORIZONTAL $right_sites $step
  }
}

# TIE CELLS
repair_tie_fanout -separation 0 [join $tie_low /]
repair_tie_fanout -separation 0 [join $tie_high /]

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {$found eq {}} {
      fail "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc macro_box {instance} {
  set box [[[ord::get_db_block] findInst $instance.u_sram] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
}

set west_low [expr {[lindex [macro_box u_seg_ram2] 3] + $pin_edge_clearance}]
set west_high [expr {[lindex [macro_box u_side_ram1] 1] - $pin_edge_clearance}]
set east_low [expr {[lindex [macro_box u_seg_ram3] 3] + $pin_edge_clearance}]
set east_high [expr {[lindex [macro_box u_side_ram3] 1] - $pin_edge_clearance}]
set north_low [expr {[lindex [macro_box u_seg_ram0] 2] + $pin_edge_clearance}]
set north_high [expr {[lindex [macro_box u_seg_ram1] 0] - $pin_edge_clearance}]
set west_mid [expr {($west_low + $west_high) / 2.0}]
set east_mid [expr {($east_low + $east_high) / 2.0}]
set north_mid [expr {($north_low + $north_high) / 2.0}]

# Clock pins sit apart from the buses: clk_smp at the upper end of the west band, where controller A is placed,
# scan_clk at the west end of the north gap, clk_est and pclk at the middle of their edges.
set_io_pin_constraint -pin_names {clk_smp rst_smp_n} -region left:[expr {$west_high - 30}]-$west_high
set_io_pin_constraint -pin_names [ports_matching {smp_valid smp_sos smp_eos smp_data*}] -region left:$west_low-[expr {$west_high - 40}] -group -order
set_io_pin_constraint -pin_names {scan_clk} -region top:$north_low-[expr {$north_low + 20}]
set_io_pin_constraint -pin_names {clk_est rst_est_n} -region top:[expr {$north_mid - 15}]-[expr {$north_mid + 15}]
set_io_pin_constraint -pin_names [ports_matching {sts_pol* sts_valid sts_ready}] -region top:[expr {$north_mid + 20}]-$north_high -group -order
set_io_pin_constraint -pin_names [ports_matching {scan_en scan_mode scan_cap_smp scan_cap_est scan_in* scan_out*}] -region top:[expr {$north_low + 25}]-[expr {$north_mid - 20}] -group -order
set_io_pin_constraint -pin_names {pclk presetn} -region right:[expr {$east_mid - 15}]-[expr {$east_mid + 15}]
set_io_pin_constraint -pin_names [ports_matching {res_*}] -region right:[expr {$east_mid + 20}]-$east_high -group -order
set_io_pin_constraint -pin_names [ports_matching {apb_*}] -region right:$east_low-[expr {$east_mid - 20}] -group -order
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2

# START UTILIZATION
set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach inst $swapped {
  set master [$inst getMaster]
  set start_area [expr {$start_area + $scan_area - [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_um2 [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "start utilization %.2f%% (cells after the scan swap and macros over the core less the keep-out)" [expr {100.0 * $start_area / ($core_um2 - $keepout_area)}]]

save_stage 2_1_floorplan
