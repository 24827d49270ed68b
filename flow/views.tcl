source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)

# SOURCE AND DESTINATION
# Release 1.0's final database and views folder, unless VIEW_DB and VIEW_DIR name others such as the ECO's.
set final_odb [file join $build_dir 6_final.odb]
if {[info exists ::env(VIEW_DB)] && $::env(VIEW_DB) ne ""} {
  set final_odb [file normalize $::env(VIEW_DB)]
}
set views_dir [file join $project_root build views]
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} {
  set views_dir [file normalize $::env(VIEW_DIR)]
}

# Mode constraints of another release, named by their common prefix (for example constraints/eco1/fornacite_ce_eco1).
if {[info exists ::env(VIEW_SDC_PREFIX)] && $::env(VIEW_SDC_PREFIX) ne ""} {
  foreach mode $modes {
    set ${mode}_sdc [file normalize $::env(VIEW_SDC_PREFIX)_$mode.sdc]
  }
}

# The extraction and the constraint logs go beside the views, so that the flow's folder keeps only what the
# flow stages write.
set build_dir [file join $views_dir extraction]
set report_dir [file join $views_dir logs $view]
file mkdir $views_dir $build_dir $report_dir
set ::clock_tree_built 1

# PARASITICS
# One nominal extraction in a session of its own, since the extraction alters the router's wires in memory.
# It is written as sign-off scales it: wire capacitance 12% over nominal at the slow corner, 12% under at the
# fast one.
if {$view eq "extraction"} {
  read_views
  read_db $final_odb
  write_extracted_parasitics $design_name
  exit 0
}

# ABSTRACT
# The writer obstructs the whole occupied extent of every layer, keep-out included. The chip places and routes
# its process monitor in the keep-out, so the Metal1 to Metal3 obstruction is cut around the floorplan's
# blockage and below it afterwards. The layers above stay obstructed, because the grid's TopMetal1 straps cross the keep-out.
proc cut_box {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $box]
  }
  set low [expr {max($y0, $hy0)}]
  set high [expr {min($y1, $hy1)}]
  set pieces {}
  if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
  if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
  if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
  return $pieces
}

proc microns {value dbu} {
  return [string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .]
}

if {$view eq "abstract"} {
  read_views
  read_db $final_odb
  set uncut [file join $report_dir $design_name.uncut.lef]
  write_abstract_lef -bloat_occupied_layers $uncut

  # Keep-out blockage
  # The opening runs down to the die's south edge, so that the chip reaches the monitor from outside on the
  # same layers. The layout has nothing on Metal1 to Metal3 below the keep-out, which the views check confirms.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_bottom [[[ord::get_db_block] getDieArea] yMin]
  set holes {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $keepout_layers} {
      dict lappend holes $layer [list [$box xMin] $die_bottom [$box xMax] [$box yMax]]
    }
  }
  foreach layer $keepout_layers {
    if {![dict exists $holes $layer]} {
      fail "no keep-out blockage on $layer in $final_odb"
    }
    puts "opening $layer over [join [lmap hole [dict get $holes $layer] {lmap value $hole {microns $value $dbu}}] {, }]"
  }

  # Cut obstruction
  set in [open $uncut r]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  set out [open [file join $views_dir $design_name.lef.part] w]
  set inside 0
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
      set layer ""
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set inside 0
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {!$inside || ![dict exists $holes $layer] || [regexp {^\s*LAYER\s} $line]} {
      puts $out $line
      continue
    }
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      fail "cannot cut obstruction line on $layer: [string trim $line]"
    }
    set pieces [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    foreach hole [dict get $holes $layer] {
      set pieces [concat {*}[lmap piece $pieces {cut_box $piece $hole}]]
    }
    foreach piece $pieces {
      puts $out "${indent}RECT  [join [lmap value $piece {microns $value $dbu}]] ;"
    }
    incr cut
  }
  close $out
  if {$cut == 0} {
    fail "no obstruction on [join $keepout_layers {, }] in $uncut"
  }
  file rename -force [file join $views_dir $design_name.lef.part] [file join $views_dir $design_name.lef]
  exit 0
}

# TIMING MODEL, ONE CORNER
# A session holds one corner, because a session with several gives every model the slow clock-to-output.
# The constraints leave the input driving cell out, which the model would otherwise count into every arc.
# They come before the SPEF, since a load set after it is timed wrongly until the SPEF is read again.
set corner_libs [dict create \
  slow [concat $slow_cell_lib $slow_macro_libs] \
  typical [concat $typical_cell_lib $typical_macro_libs] \
  fast [concat $fast_cell_lib $fast_macro_libs]]
set corner_spef [dict create \
  slow ${design_name}_slow.spef \
  typical $design_name.spef \
  fast ${design_name}_fast.spef]

if {[dict exists $corner_libs $view]} {
  read_views
  foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
  }
  read_db $final_odb
  set spef [file join $build_dir [dict get $corner_spef $view]]
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
  set ::timing_view 1
  read_constraints $func_sdc
  read_parasitics_file $spef

  # The model carries no derate. The integration notes give the margins that sign-off's derates add.
  unset_timing_derate
  write_timing_model -library_name ${design_name}_$view -cell_name $design_name [file join $views_dir ${design_name}_$view.lib]
  exit 0
}

# CONSTRAINTS, ONE MODE
# The reference pins of the port budgets are chosen on this layout, so the written file needs no helper.
if {$view in $modes} {
  read_views
  read_timing_views
  read_db $final_odb
  read_scaled_parasitics $design_name
  read_constraints [set ${view}_sdc]
  write_sdc -no_timestamp [file join $views_dir ${design_name}_$view.sdc]
  exit 0
}

fail "unknown view $view"
