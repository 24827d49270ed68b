# ROOT SELECTS
# Each root multiplexer selects by its switch's test_on flop, which is static in this mode. The case analysis
# sits on the select pins, not on the switch flops, so that the gates' enable checks stay timed. It comes
# first, because the port budgets of the mode file take their reference from the clock arrivals that it sets.
set_case_analysis 1 [get_pins {u_occ_smp.u_root_mux.u_cell/S u_occ_est.u_root_mux.u_cell/S u_pclk_mux.u_cell/S}]

source [file join [file dirname [info script]] .. fornacite_ce_capture.sdc]

set switch_mode capture
source [file join [file dirname [info script]] fornacite_ce_eco1_switches.sdc]
