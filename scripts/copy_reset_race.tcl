set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow common.tcl]

set database $::env(CHECK_DB)
set corner $::env(RACE_CORNER)
set parasitics $::env(PARASITICS)
set period [expr {[info exists ::env(RACE_PERIOD)] ? $::env(RACE_PERIOD) : 8.012}]
set allowance 0.5                      ;# ns for the setup of the next frame's copy and the shadow's hold

if {![file exists $database]} {
  fail "no database at $database"
}
read_views
define_corners $corner
read_liberty -corner $corner [set ::${corner}_cell_lib]
foreach lib [set ::${corner}_macro_libs] {
  read_liberty -corner $corner $lib
}
read_db $database
set ::clock_tree_built 1
read_wire_rc
read_constraints $func_sdc
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  set spef [file join $build_dir ${parasitics}_$corner.spef]
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
  read_parasitics_file -corner $corner $spef
}

# PATHS FROM PRESETN
# presetn clears the configuration registers and the copy's load flag through their reset pins, so the
# reset arcs are followed here, in this session only. The ports' false hold path is lifted for the same reason.
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from [get_ports presetn]
set control u_sample_domain.u_segment_control
set next_pins [get_pins -quiet "$control.next_win_start*_reg/D $control.next_pass_limit*_reg/D $control.next_thr_scale*_reg/D"]
set flag_pin [get_pins -quiet $control.copy_open_reg/Q]
set shadow_pins [get_pins -quiet $control.shadow_*_reg/D]
if {[llength $next_pins] != 26 || [llength $flag_pin] != 1 || [llength $shadow_pins] != 26} {
  fail "expected 26 inputs of the next frame's copy, one load flag and 26 shadow inputs, found [llength $next_pins], [llength $flag_pin] and [llength $shadow_pins]"
}

proc arrival {delay args} {
  sta::redirect_string_begin
  report_checks -unconstrained -path_delay $delay -from [get_ports presetn] {*}$args -format full -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {\n\s*(-?[0-9.]+)\s+data arrival time} $text -> value]} {
    puts $text
    fail "no $delay path from presetn [lrange $args 0 end]"
  }
  return [list $value $text]
}

lassign [arrival max -through $flag_pin -to $next_pins] close_arrival close_text
lassign [arrival min -to $shadow_pins] data_arrival data_text
puts $close_text
puts $data_text

# The shadow can first sample clearing registers at the edge after data_arrival, and the next frame's copy must
# stop loading one clk_smp period after that edge.
set lead [expr {$close_arrival - $data_arrival}]
set margin [expr {$period - $allowance - $lead}]
puts [format "copy reset race %s: next copy closed %.3f ns after presetn, shadow input first changes %.3f ns after it, lead %.3f ns, margin %.3f ns against %.3f ns" \
  $corner $close_arrival $data_arrival $lead $margin [expr {$period - $allowance}]]
if {$margin < 0} {
  puts "COPY RACE FAIL"
  exit 1
}
puts "COPY RACE PASS"
