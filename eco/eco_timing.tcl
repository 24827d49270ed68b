source [file join [file dirname [info script]] eco_common.tcl]

# One session per mode, on the parasitics that the final step extracted.
set mode $::env(ECO_MODE)
set stage eco_final_$mode

load_stage eco_final
set ::clock_tree_built 1
read_constraints $eco_sdc($mode)
read_wire_rc
read_scaled_parasitics eco_final
report_timing_summary $stage

# Fanout is left to the repair step, which counts it without antenna diodes as sign-off does.
sta::redirect_file_begin [file join $report_dir ${stage}_electrical.rpt]
report_check_types -max_slew -max_capacitance -violators -max_count 100000 -digits 4
sta::redirect_file_end

# SWITCH PATHS
set lines [list [format "%-48s %-5s %9s %9s %9s" "$mode: switch endpoint" pin setup_slow hold_slow hold_fast]]
foreach inst [eco_instances] {
  set master [[$inst getMaster] getName]
  if {$master eq $eco_flop_master} {
    set pin_name D
  } elseif {$master eq $eco_gate_master} {
    set pin_name GATE
  } else {
    continue
  }
  set figures {}
  foreach {delay corner} {max slow min slow min fast} {
    set paths [find_timing_paths -to [get_pins [$inst getName]/$pin_name] -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
      lappend figures untimed
    } else {
      lappend figures [format %.3f [get_property [lindex $paths 0] slack]]
    }
  }
  lappend lines [format "%-48s %-5s %9s %9s %9s" [$inst getName] $pin_name {*}$figures]
}
write_lines ${stage}_switch.rpt $lines
puts [join $lines \n]
