source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)
set final_odb [file join $build_dir 6_final.odb]
set views_dir [file join $project_root build views]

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
if {$view eq "abstract"} {
  read_views
  read_db $final_odb
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design_name.lef]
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
  read_spef $spef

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
