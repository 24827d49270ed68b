set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow settings.tcl]

# Mode constraints of another release, named by their common prefix (for example constraints/eco1/fornacite_ce_eco1).
if {[info exists ::env(VIEW_SDC_PREFIX)] && $::env(VIEW_SDC_PREFIX) ne ""} {
  foreach mode $modes {
    set ${mode}_sdc [file normalize $::env(VIEW_SDC_PREFIX)_$mode.sdc]
  }
}

set step $::env(CHECK_STEP)
set label $step
foreach name {CHECK_CORNER CHECK_MODE} {
  if {[info exists ::env($name)]} {
    append label " $::env($name)"
  }
}
set views_dir [file normalize $::env(CHECK_VIEWS_DIR)]
set work_dir [file normalize $::env(CHECK_WORK_DIR)]
set netlist [file join $views_dir $design_name.v]
set failed 0

proc pass {text} {
  puts "VIEWS PASS $::label: $text"
}

proc miss {text} {
  puts "VIEWS FAIL $::label: $text"
  incr ::failed
}

proc finish {} {
  exit [expr {$::failed > 0}]
}

proc require {path} {
  if {![file exists $path]} {
    miss "no file $path"
    finish
  }
}

# Runs a script with the timer's messages captured, and fails on any name that matched nothing.
proc logged {name script} {
  set log [file join $::work_dir [string map {" " _} $::label].$name.log]
  sta::redirect_file_begin $log
  set status [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  set handle [open $log r]
  set text [read $handle]
  close $handle
  if {$status} {
    miss "$name: $message"
    return $text
  }
  set unmatched 0
  foreach line [split $text "\n"] {
    if {[regexp -nocase {not found|unmatched|no valid|matches nothing|not connected|unconnected|undefined} $line]} {
      if {$unmatched < 5} {
        miss "$name: [string trim $line]"
      }
      incr unmatched
    }
  }
  if {$unmatched > 5} {
    miss "$name: [expr {$unmatched - 5}] more such lines in $log"
  }
  if {$unmatched == 0} {
    pass "$name, nothing left unmatched"
  }
  return $text
}

# PORTS OF THE NETLIST
# The top module's declarations, one entry per bit: name and direction.
proc netlist_ports {file} {
  set ports {}
  set handle [open $file r]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp "^module $::design_name\\M" $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|endmodule|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $handle
  return $ports
}

# PORT GROUPS OF THE PLAN
# Group, edge, clock, inputs and outputs. Resets and the test port have no synchronous timing in func mode.
set port_groups {
  samples    west  clk_smp  {smp_data smp_valid smp_sos smp_eos} {}
  polarities north clk_est  {sts_pol sts_valid} {sts_ready}
  results    east  clk_est  {res_ready} {res_data res_valid res_irq}
  apb        east  pclk     {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata} {apb_prdata apb_pready apb_pslverr}
  test       north scan_clk {scan_clk scan_en scan_mode scan_cap_smp scan_cap_est scan_in} {scan_out}
  resets     -     -        {rst_smp_n rst_est_n presetn} {}
  clocks     -     -        {clk_smp clk_est pclk} {}
}
set port_edges {clk_smp west rst_smp_n west clk_est north rst_est_n north pclk east presetn east}

proc base_name {port} {
  regsub {\[\d+\]$} $port {} base
  return $base
}

# Every bit of a port, by its base name.
proc ports_named {base} {
  set ports {}
  foreach port [get_ports *] {
    if {[base_name [get_full_name $port]] eq $base} {
      lappend ports $port
    }
  }
  return $ports
}

proc port_edge {port} {
  set base [base_name $port]
  if {[dict exists $::port_edges $base]} {
    return [dict get $::port_edges $base]
  }
  foreach {group edge clock inputs outputs} $::port_groups {
    if {$base in $inputs || $base in $outputs} {
      return $edge
    }
  }
  return ""
}

# PORT TIMING
# Each synchronous port is timed from its clock's edge at the block pin: no external delay, no uncertainty and
# no derate, so that the figures are the block's own. Clock-to-output is the arrival at the output with its
# 10 fF load, setup and hold the requirement at the input pin.
proc port_environment {} {
  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold 0.0 [all_clocks]
  unset_timing_derate
  foreach {group edge clock inputs outputs} $::port_groups {
    if {$clock eq "-" || $group eq "test"} {
      continue
    }
    foreach base $inputs {
      set ports [ports_named $base]
      unset_input_delay $ports
      set_input_delay 0.0 -clock $clock $ports
    }
    foreach base $outputs {
      set ports [ports_named $base]
      unset_output_delay $ports
      set_output_delay 0.0 -clock $clock $ports
    }
  }
  set_load 0.010 [all_outputs]
}

proc last_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

proc worst_slack {paths clock} {
  set worst ""
  foreach path $paths {
    set end_clock [get_property $path endpoint_clock]
    if {$end_clock eq "" || [get_name $end_clock] ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc port_figures {file} {
  set handle [open $file w]
  foreach {group edge clock inputs outputs} $::port_groups {
    if {$clock eq "-" || $group eq "test"} {
      continue
    }
    set period [get_property [get_clocks $clock] period]
    foreach base $inputs {
      foreach port [ports_named $base] {
        set name [get_full_name $port]
        set setup [worst_slack [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] $clock]
        set hold [worst_slack [find_timing_paths -from $port -path_delay min -group_path_count 100 -endpoint_path_count 1] $clock]
        puts $handle [list $group $name setup [expr {$setup eq "" ? "none" : $period - $setup}]]
        puts $handle [list $group $name hold [expr {$hold eq "" ? "none" : -$hold}]]
      }
    }
    foreach base $outputs {
      foreach port [ports_named $base] {
        set name [get_full_name $port]
        set late ""
        set early ""
        foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 2] {
          set arrival [last_arrival $path]
          if {$late eq "" || $arrival > $late} {
            set late $arrival
          }
        }
        foreach path [find_timing_paths -to $port -path_delay min -group_path_count 1 -endpoint_path_count 2] {
          set arrival [last_arrival $path]
          if {$early eq "" || $arrival < $early} {
            set early $arrival
          }
        }
        puts $handle [list $group $name c2q_late [expr {$late eq "" ? "none" : $late}]]
        puts $handle [list $group $name c2q_early [expr {$early eq "" ? "none" : $early}]]
      }
    }
  }
  close $handle
}

proc read_figures {file} {
  set figures {}
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    lassign $line group port kind value
    dict set figures "$port $kind" [list $group $value]
  }
  close $handle
  return $figures
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_text {box dbu} {
  lassign [lmap value $box {expr {double($value) / $dbu}}] x0 y0 x1 y1
  return [format "%.2f to %.2f by %.2f to %.2f um" $x0 $x1 $y0 $y1]
}

proc overlap_area {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  set width [expr {min($x1, $ox1) - max($x0, $ox0)}]
  set height [expr {min($y1, $oy1) - max($y0, $oy0)}]
  return [expr {$width > 0 && $height > 0 ? wide($width) * $height : 0}]
}

# Area of the region, less the holes, that no box covers, and the centre of one uncovered part. The region is
# cut into cells along every box and hole edge, and each cell is tested at its centre.
proc uncovered {region boxes holes} {
  lassign $region rx0 ry0 rx1 ry1
  set xs [list $rx0 $rx1]
  set ys [list $ry0 $ry1]
  foreach box [concat $boxes $holes] {
    lassign $box x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > $rx0 && $x < $rx1} { lappend xs $x }
    }
    foreach y [list $y0 $y1] {
      if {$y > $ry0 && $y < $ry1} { lappend ys $y }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set missing 0
  set where {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    set x [expr {($x0 + $x1) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      set y [expr {($y0 + $y1) / 2.0}]
      set covered 0
      foreach box [concat $boxes $holes] {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set missing [expr {$missing + wide($x1 - $x0) * ($y1 - $y0)}]
        if {$where eq ""} {
          set where [list $x $y]
        }
      }
    }
  }
  return [list $missing $where]
}

proc corner_libs {corner} {
  return [dict get [dict create \
    slow [concat $::slow_cell_lib $::slow_macro_libs] \
    typical [concat $::typical_cell_lib $::typical_macro_libs] \
    fast [concat $::fast_cell_lib $::fast_macro_libs]] $corner]
}

# ABSTRACT
# Outline against the final database, every netlist port on the edge and layer of the plan, supplies on
# TopMetal1, nothing of the block on TopMetal2, which belongs to the chip, and the keep-out left open.
if {$step eq "abstract"} {
  set lef [file join $views_dir $design_name.lef]
  set database [file normalize $::env(CHECK_DB)]
  require $lef
  require $database
  require $netlist
  read_db $database
  read_lef $lef
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    miss "no macro $design_name in $lef"
    finish
  }
  if {[$master getType] ne "BLOCK"} {
    miss "macro class [$master getType], not BLOCK"
  }

  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    miss [format "outline %.3f x %.3f um, final database %.3f x %.3f um" $width $height $die_width $die_height]
  } else {
    pass [format "outline %.2f x %.2f um equals the final database's die (aspect %.3f)" $width $height [expr {$width / $height}]]
  }

  set ports [netlist_ports $netlist]
  set signal_pins {}
  set errors 0
  set sides {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    set touched {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
        if {[$box xMin] == 0} { lappend touched west }
        if {[$box xMax] == [$master getWidth]} { lappend touched east }
        if {[$box yMin] == 0} { lappend touched south }
        if {[$box yMax] == [$master getHeight]} { lappend touched north }
      }
    }
    if {$type eq "POWER" || $type eq "GROUND"} {
      if {$layers ne "TopMetal1"} {
        miss "supply pin $name on $layers, not TopMetal1"
      } else {
        pass "supply pin $name ($type) on TopMetal1, [llength [[lindex [$mterm getMPins] 0] getGeometry]] straps"
      }
      continue
    }
    lappend signal_pins $name
    if {![dict exists $ports $name]} {
      miss "pin $name is not a port of the netlist"
      incr errors
      continue
    }
    set expected_edge [port_edge $name]
    set expected_layer [expr {$expected_edge in {west east} ? $pin_hor_layer : $pin_ver_layer}]
    set touched [lsort -unique $touched]
    if {$expected_edge eq "" || $touched ne $expected_edge || $layers ne $expected_layer} {
      if {$errors < 10} {
        miss "pin $name on $touched edge, layer $layers; the plan puts it on the $expected_edge edge, $expected_layer"
      }
      incr errors
    }
    set direction [string tolower [$mterm getIoType]]
    if {$direction ne [dict get $ports $name]} {
      miss "pin $name is $direction, the netlist port [dict get $ports $name]"
      incr errors
    }
    dict lappend sides $touched $name
  }
  foreach port [dict keys $ports] {
    if {$port ni $signal_pins} {
      miss "netlist port $port has no pin"
      incr errors
    }
  }
  if {$errors == 0} {
    set counts {}
    foreach edge {west north east} {
      lappend counts "$edge [llength [dict get $sides $edge]]"
    }
    pass "[llength $signal_pins] signal pins match the netlist's ports, each on its group's edge and layer ([join $counts {, }])"
  } elseif {$errors > 10} {
    miss "[expr {$errors - 10}] more pin errors"
  }

  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $obstructed} {
      lappend obstructed $layer
    }
  }
  if {"TopMetal2" in $obstructed} {
    miss "the abstract obstructs TopMetal2"
  } elseif {[llength $obstructed] == 0} {
    miss "the abstract has no obstructions"
  } else {
    pass "obstructions on [join $obstructed {, }], none on TopMetal2"
  }

  # KEEP-OUT
  # The keep-out with its halo is placed as the floorplan places it and must match the final database's
  # blockage on each keep-out layer. The chip places and routes its process monitor there, so Metal1 to Metal3
  # must be open over it, while every layer up to TopMetal1 stays obstructed over the rest of the layout.
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set bottom [expr {double([$core yMin]) / $dbu}]
  set keepout_x0 [expr {$centre_x - $keepout_size / 2.0}]
  set keepout [lmap value [list [expr {$keepout_x0 - $keepout_halo}] $bottom \
    [expr {$keepout_x0 + $keepout_size + $keepout_halo}] [expr {$bottom + $keepout_size + $keepout_halo}]] {
    expr {round($value * $dbu)}
  }]
  set keepout_text [span_text $keepout $dbu]
  set opening [lreplace $keepout 1 1 [[$block getDieArea] yMin]]
  set opening_text [span_text $opening $dbu]
  set open_errors 0
  foreach layer $keepout_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [box_list $box] eq $keepout} {
        set found 1
      }
    }
    if {!$found} {
      miss "the final database has no $layer blockage over the keep-out with its halo, $keepout_text"
      incr open_errors
    }
  }

  set extent [box_list [$block getBBox]]
  set extent_text [span_text $extent $dbu]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend boxes [box_list $box]
      }
    }
    set holes {}
    if {$layer in $keepout_layers} {
      set holes [list $opening]
      set inside 0
      foreach box $boxes {
        set inside [expr {$inside + [overlap_area $box $opening]}]
      }
      if {$inside > 0} {
        miss [format "%s obstructed over %.0f um2 of the keep-out with its halo and the strip below it, %s" $layer [expr {double($inside) / $dbu / $dbu}] $opening_text]
        incr open_errors
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $layer && [overlap_area [box_list $box] $opening] > 0} {
              miss "pin [$mterm getName] has a $layer shape inside the keep-out with its halo or below it"
              incr open_errors
            }
          }
        }
      }
    }
    lassign [uncovered $extent $boxes $holes] missing where
    if {$missing > 0} {
      lassign $where x y
      miss [format "%s is open over %.1f um2 that must stay obstructed, one part around x %.2f, y %.2f um" \
        $layer [expr {double($missing) / $dbu / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
      incr open_errors
    }
  }
  if {$open_errors == 0} {
    pass "[join $keepout_layers {, }] open over the keep-out with its halo and down to the south edge, $opening_text, with no pin shape"
    pass "Metal1 to TopMetal1 obstructed over the rest of the layout's extent, $extent_text"
  }
  finish
}

# FLAT TIMING, ONE CORNER
# The final netlist with the kit's Liberty of the corner, the corner's SPEF and the func constraints without
# the input driving cell, as the models are written.
if {$step eq "flat"} {
  set corner $::env(CHECK_CORNER)
  set spef [file join $views_dir ${design_name}_$corner.spef]
  require $netlist
  require $spef
  logged libraries {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  logged netlist {
    read_verilog $netlist
    link_design $design_name
  }
  set ::clock_tree_built 1
  set ::timing_view 1
  logged constraints {
    read_sdc $func_sdc
  }
  logged parasitics {
    read_spef $spef
  }

  # Drivers that load nothing have no wire to annotate: the unread inputs and the unused SRAM outputs.
  set log [file join $work_dir [string map {" " _} $label].annotation.log]
  sta::redirect_file_begin $log
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set handle [open $log r]
  set text [read $handle]
  close $handle
  set loaded {}
  set unloaded 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {[llength $object] > 0} {
      set net [get_nets -quiet -of_objects $object]
    } else {
      set object [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    set loads 0
    if {[llength $net] > 0} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
          incr loads
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          incr loads
        }
      }
    }
    if {[llength $object] == 0 || $loads > 0} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    miss "annotation report not understood, see $log"
  } elseif {[llength $loaded] > 0 || $partial > 0} {
    miss "[llength $loaded] loaded drivers unannotated ([lrange $loaded 0 4]) and $partial partly, see $log"
  } else {
    pass "every loaded driver annotated from [file tail $spef] ($unloaded drivers load nothing)"
  }

  port_environment
  port_figures [file join $work_dir flat_$corner.txt]
  pass "flat port timing written for [llength [get_ports *]] ports"

  # The same with sign-off's derates, as the environment constraints set them, for the margin that the
  # models leave to their user.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  port_figures [file join $work_dir flat_derated_$corner.txt]

  # Wrapper of the model, with every port of the netlist connected by name.
  set ports [netlist_ports $netlist]
  set widths {}
  foreach port [dict keys $ports] {
    set base [base_name $port]
    set bit 0
    regexp {\[(\d+)\]$} $port -> bit
    if {![dict exists $widths $base] || [lindex [dict get $widths $base] 1] < $bit} {
      dict set widths $base [list [dict get $ports $port] [expr {$port eq $base ? -1 : $bit}]]
    }
  }
  set handle [open [file join $work_dir wrapper.v] w]
  puts $handle "module ${design_name}_wrapper ([join [dict keys $widths] {, }]);"
  foreach base [dict keys $widths] {
    lassign [dict get $widths $base] direction high
    puts $handle [expr {$high < 0 ? "  $direction $base;" : "  $direction \[$high:0\] $base;"}]
  }
  set connections {}
  foreach base [dict keys $widths] {
    lappend connections "    .$base\($base\)"
  }
  puts $handle "  $design_name u_block (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  finish
}

# TIMING MODEL, ONE CORNER
# The model, linked into a wrapper that connects every netlist port, timed as the flat netlist was, and
# compared arc by arc.
# A model holds one clock-to-output per output, the late one, and the user's timer takes it for early paths
# too. The early arrival is listed beside it, but it has no arc of its own to be held to.
set tolerance 0.020
set checked_arcs {c2q_late setup hold}
if {$step eq "model"} {
  set corner $::env(CHECK_CORNER)
  set model [file join $views_dir ${design_name}_$corner.lib]
  set flat [file join $work_dir flat_$corner.txt]
  require $model
  require $flat
  require [file join $work_dir wrapper.v]
  logged model {
    read_liberty $model
  }
  set cell [get_lib_cells -quiet */$design_name]
  if {[llength $cell] != 1} {
    miss "no cell $design_name in $model"
    finish
  }
  set model_pins {}
  foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
    lappend model_pins [get_name $pin]
  }
  logged link {
    read_verilog [file join $work_dir wrapper.v]
    link_design ${design_name}_wrapper
  }
  set ports [netlist_ports $netlist]
  set missing {}
  foreach port [dict keys $ports] {
    if {[llength [get_pins -quiet u_block/$port]] == 0} {
      lappend missing $port
    }
  }
  if {[llength $missing] > 0} {
    miss "[llength $missing] netlist ports have no model pin: [lrange $missing 0 9]"
  } else {
    pass "every one of the [dict size $ports] netlist ports has its pin on the model"
  }

  set ::clock_tree_built 1
  logged constraints {
    source [file join $constraints_dir ${design_name}_clocks.sdc]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  port_environment
  port_figures [file join $work_dir model_$corner.txt]

  set flat_figures [read_figures $flat]
  set model_figures [read_figures [file join $work_dir model_$corner.txt]]
  set rows {}
  set errors 0
  foreach key [dict keys $flat_figures] {
    lassign $key port kind
    lassign [dict get $flat_figures $key] group flat_value
    set model_value [lindex [dict get $model_figures $key] 1]
    set row "$group $kind"
    if {![dict exists $rows $row]} {
      dict set rows $row {ports 0 none 0 flat {} model {} diff 0.0 where -}
    }
    if {$flat_value eq "none" && $model_value eq "none"} {
      dict set rows $row none [expr {[dict get $rows $row none] + 1}]
      continue
    }
    if {$flat_value eq "none" || $model_value eq "none"} {
      if {$errors < 10} {
        miss "$port $kind: flat $flat_value, model $model_value"
      }
      incr errors
      continue
    }
    set worst_flat [dict get $rows $row flat]
    set worst_model [dict get $rows $row model]
    if {$kind eq "c2q_early"} {
      if {$worst_flat eq "" || $flat_value < $worst_flat} { dict set rows $row flat $flat_value }
      if {$worst_model eq "" || $model_value < $worst_model} { dict set rows $row model $model_value }
    } else {
      if {$worst_flat eq "" || $flat_value > $worst_flat} { dict set rows $row flat $flat_value }
      if {$worst_model eq "" || $model_value > $worst_model} { dict set rows $row model $model_value }
    }
    dict set rows $row ports [expr {[dict get $rows $row ports] + 1}]
    set diff [expr {$model_value - $flat_value}]
    if {abs($diff) > abs([dict get $rows $row diff])} {
      dict set rows $row diff $diff
      dict set rows $row where $port
    }
    if {$kind in $checked_arcs && abs($diff) > $tolerance} {
      if {$errors < 10} {
        miss [format "%s %s: model %.3f ns, flat %.3f ns, difference %+.3f ns over %.3f" $port $kind $model_value $flat_value $diff $tolerance]
      }
      incr errors
    }
  }
  if {$errors > 10} {
    miss "[expr {$errors - 10}] more arcs differ"
  }

  set table [file join $work_dir compare_$corner.txt]
  set handle [open $table w]
  set header [format "%-8s %-11s %-10s %-6s %6s %8s %9s %9s %10s  %s" corner group arc rule ports "no path" "flat ns" "model ns" "diff ns" "at"]
  puts $handle $header
  puts "VIEWS TABLE $header"
  foreach row [lsort [dict keys $rows]] {
    lassign $row group kind
    set data [dict get $rows $row]
    set worst_flat [dict get $data flat]
    set worst_model [dict get $data model]
    set shown {}
    foreach value [list $worst_flat $worst_model] {
      if {$value eq ""} {
        lappend shown -
      } else {
        lappend shown [format %.3f $value]
      }
    }
    set held [expr {$kind in $checked_arcs ? "held" : "listed"}]
    set line [format "%-8s %-11s %-10s %-6s %6d %8d %9s %9s %+10.3f  %s" $corner $group $kind $held [dict get $data ports] \
      [dict get $data none] {*}$shown [dict get $data diff] [dict get $data where]]
    puts $handle $line
    puts "VIEWS TABLE $line"
  }
  close $handle
  # Derates that the models leave out
  set derated [file join $work_dir flat_derated_$corner.txt]
  if {[file exists $derated]} {
    set added {}
    dict for {key entry} [read_figures $derated] {
      lassign $key port kind
      set value [lindex $entry 1]
      set plain [lindex [dict get $flat_figures $key] 1]
      if {$value eq "none" || $plain eq "none"} {
        continue
      }
      set change [expr {$kind eq "c2q_early" ? $plain - $value : $value - $plain}]
      if {![dict exists $added $kind] || $change > [lindex [dict get $added $kind] 0]} {
        dict set added $kind [list $change $port]
      }
    }
    set parts {}
    foreach kind {setup hold c2q_late c2q_early} {
      if {[dict exists $added $kind]} {
        lassign [dict get $added $kind] change port
        lappend parts [format "%s %.3f ns (%s)" $kind $change $port]
      }
    }
    puts "VIEWS NOTE $label: sign-off's 5% derates on the flat layout move the port figures by at most [join $parts {, }]; the models carry no derate"
  }

  if {$errors == 0} {
    set compared 0
    foreach key [dict keys $flat_figures] {
      if {[lindex $key 1] in $checked_arcs} {
        incr compared
      }
    }
    pass "$compared port arcs (clock-to-output, setup, hold) within $tolerance ns of the flat timing"
  }
  finish
}

# CONSTRAINTS, ONE MODE
# Each written SDC read alone against the final netlist: nothing unmatched, the four clocks, the mode's
# case analysis, and every endpoint constrained.
set mode_values {func {0 0} shift {1 1} capture {1 0}}
if {$step eq "mode"} {
  set mode $::env(CHECK_MODE)
  set sdc [file join $views_dir ${design_name}_$mode.sdc]
  require $netlist
  require $sdc
  logged libraries {
    foreach lib [corner_libs slow] {
      read_liberty $lib
    }
  }
  logged netlist {
    read_verilog $netlist
    link_design $design_name
  }
  logged constraints {
    read_sdc $sdc
  }
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]
  if {$clocks ne [lsort {clk_smp clk_est pclk scan_clk}]} {
    miss "clocks $clocks"
  } else {
    pass "clocks [join $clocks {, }]"
  }

  set handle [open $sdc r]
  set text [read $handle]
  close $handle
  lassign [dict get $mode_values $mode] mode_value enable_value
  set cases {}
  foreach {port value} [list scan_mode $mode_value scan_en $enable_value] {
    if {![regexp "set_case_analysis (\[01\]) \\\[get_ports \\{?$port\\}?\\\]" $text -> written]} {
      miss "no case analysis on $port"
    } elseif {$written ne $value} {
      miss "$port is $written, the $mode mode needs $value"
    } else {
      lappend cases "$port $value"
    }
  }
  if {[llength $cases] == 2} {
    pass "case analysis [join $cases {, }]"
  }
  if {[regexp {(^|\n)\s*source } $text]} {
    miss "the written SDC sources another file"
  }

  set check [logged check_setup {
    check_setup -unconstrained_endpoints -no_clock -loops
  }]
  if {[string trim $check] ne ""} {
    miss "check_setup: [lindex [split [string trim $check] \n] 0]"
  } else {
    pass "check_setup clean"
  }
  finish
}

puts "VIEWS FAIL: unknown step $step"
exit 1
