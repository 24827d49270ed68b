source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)
set views_dir [file join $project_root build views]
file mkdir $views_dir
set ::clock_tree_built 1

# RC CORNERS
# Each view takes the extraction as sign-off scales it: wire capacitance 12% over nominal for the slow view
# and 12% under it for the fast one. The SPEF is read back, since the extraction alone does not annotate
# the timer.
set corner_libs [dict create \
  slow [concat $slow_cell_lib $slow_macro_libs] \
  typical [concat $typical_cell_lib $typical_macro_libs] \
  fast [concat $fast_cell_lib $fast_macro_libs]]

# ABSTRACT
if {$view eq "abstract"} {
  read_views
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design_name.lef]
  exit 0
}

# TIMING MODEL AND PARASITICS, ONE CORNER
if {[dict exists $corner_libs $view]} {
  read_views
  foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
  }
  read_db $build_dir/6_final.odb
  write_extracted_parasitics views_$view
  set spef [file join $build_dir [expr {$view eq "typical" ? "views_$view.spef" : "views_${view}_$view.spef"}]]
  read_spef $spef
  file copy -force $spef [file join $views_dir ${design_name}_$view.spef]
  set ::timing_view 1
  read_constraints $func_sdc
  write_timing_model -library_name ${design_name}_$view -cell_name $design_name [file join $views_dir ${design_name}_$view.lib]
  exit 0
}

# CONSTRAINTS, ONE MODE
# The reference pins of the port budgets are chosen on this layout, so the written file needs no helper.
if {$view in $modes} {
  read_views
  read_timing_views
  read_db $build_dir/6_final.odb
  read_extracted_parasitics views_$view
  read_constraints [set ${view}_sdc]
  write_sdc -no_timestamp [file join $views_dir ${design_name}_$view.sdc]
  exit 0
}

fail "unknown view $view"
