source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)
set views_dir [file join $project_root build views]
file mkdir $views_dir
set ::clock_tree_built 1

# RC CORNERS
# The slow and fast views take the extraction scaled to its maximum and minimum, about 11% from nominal.
set rc_scale {slow 1.11 typical 1.0 fast 0.89}
set corner_libs [dict create \
  slow [concat $slow_cell_lib $slow_macro_libs] \
  typical [concat $typical_cell_lib $typical_macro_libs] \
  fast [concat $fast_cell_lib $fast_macro_libs]]

proc extract {scale} {
  define_process_corner -ext_model_index 0 view
  if {$scale != 1.0} {
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  }
  extract_parasitics -ext_model_file $::rcx_rules
}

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
  set ::timing_view 1
  read_constraints $func_sdc
  extract [dict get $rc_scale $view]
  write_spef [file join $views_dir ${design_name}_$view.spef]
  write_timing_model -library_name ${design_name}_$view -cell_name $design_name [file join $views_dir ${design_name}_$view.lib]
  exit 0
}

# CONSTRAINTS, ONE MODE
# The reference pins of the port budgets are chosen on this layout, so the written file needs no helper.
if {$view in $modes} {
  read_views
  read_timing_views
  read_db $build_dir/6_final.odb
  read_constraints [set ${view}_sdc]
  extract 1.0
  write_sdc -no_timestamp [file join $views_dir ${design_name}_$view.sdc]
  exit 0
}

fail "unknown view $view"
