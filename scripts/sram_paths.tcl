set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common.tcl]

# The worst read path out of each SRAM and the worst setup and hold into each, under the functional constraints
# on the final database, with the extraction that final.tcl wrote for each corner.
set database [file join $build_dir 6_final.odb]
if {[info exists ::env(CHECK_DB)]} {
  set database [file normalize $::env(CHECK_DB)]
}
set report_file [file join $report_dir sram_paths.rpt]
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file [file normalize $::env(CHECK_REPORT)]
}
if {![file exists $database]} {
  fail "no database at $database"
}

read_views
read_timing_views
read_db $database
set ::clock_tree_built 1
read_constraints $func_sdc
set build_dir [file dirname $database]
read_scaled_parasitics final

set lines {}
lappend lines "SRAM paths, func mode, extracted parasitics, database $database"
lappend lines [format "%-20s %-12s %9s  %s" sram path slack "startpoint -> endpoint"]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set outputs [get_pins -quiet "$name/A_DOUT* $name/B_DOUT*"]
  set inputs [get_pins -quiet -filter "direction==input" "$name/A_* $name/B_*"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] *_CLK]
  if {[llength $outputs] == 0 || [llength $inputs] == 0} {
    fail "$name: no data pins found"
  }
  foreach {label options corner} [list \
      "read setup" [list -through $outputs -path_delay max] slow \
      "write setup" [list -to [get_pins $inputs] -path_delay max] slow \
      "write hold" [list -to [get_pins $inputs] -path_delay min] fast] {
    set paths [find_timing_paths {*}$options -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "$name: no $label path"
    }
    set path [lindex $paths 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    lappend lines [format "%-20s %-12s %9.3f  %s -> %s" $name $label [get_property $path slack] $startpoint $endpoint]
    incr count
  }
}
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "SRAM paths: $count reported"
