# ROOT SELECTS
# Each root multiplexer selects by its switch's test_on flop, which is static in this mode. The case analysis
# sits on the select pins, not on the switch flops, so that the gates' enable checks stay timed. It comes
# first, because the port budgets below take their reference from the clock arrivals that it sets.
set_case_analysis 1 [get_pins {u_occ_smp.u_root_mux.u_cell/S u_occ_est.u_root_mux.u_cell/S u_pclk_mux.u_cell/S}]

source [file join [file dirname [info script]] fornacite_ce_clocks.sdc]

# MODE
# Shift mode: scan_clk reaches all three domain roots. clk_smp and clk_est clock only the controllers' own flops.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fornacite_ce_environment.sdc]
source /opt/signoff/sdc.tcl

# PORTS
# Every port is timed against scan_clk while the chains shift.
set scan_reference [at_mean_arrival scan_clk]
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_cap_smp scan_cap_est}} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$scan_reference -max 10.0 $shift_inputs
set_input_delay {*}$scan_reference -min 0.0 $shift_inputs
set_output_delay {*}$scan_reference -max 10.0 [all_outputs]
set_output_delay {*}$scan_reference -min 0.0 [all_outputs]

# The capture selects stay static while the chains shift and reach only the capture gates, which run on the
# functional clocks. They are bounded as asynchronous inputs.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {scan_cap_smp scan_cap_est}]
set_false_path -hold -from [get_ports {scan_cap_smp scan_cap_est}]

set switch_mode shift
source [file join [file dirname [info script]] fornacite_ce_switches.sdc]
