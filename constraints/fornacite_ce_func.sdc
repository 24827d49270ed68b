# ROOT SELECTS
# Each root multiplexer selects by its switch's test_on flop, which is static in this mode. The case analysis
# sits on the select pins, not on the switch flops, so that the gates' enable checks stay timed. It comes
# first, because the port budgets below take their reference from the clock arrivals that it sets.
set_case_analysis 0 [get_pins {u_occ_smp.u_root_mux.u_cell/S u_occ_est.u_root_mux.u_cell/S u_pclk_mux.u_cell/S}]

source [file join [file dirname [info script]] fornacite_ce_clocks.sdc]

# MODE
# Functional mode: the functional clocks reach the domain roots and scan_clk stops at the root multiplexers.
# scan_clk still clocks the APB switch's test pair, which scan_mode holds cleared in this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fornacite_ce_environment.sdc]
source /opt/signoff/sdc.tcl

set apb_clock pclk
source [file join [file dirname [info script]] fornacite_ce_ports.sdc]
source [file join [file dirname [info script]] fornacite_ce_crossings.sdc]

set switch_mode func
source [file join [file dirname [info script]] fornacite_ce_switches.sdc]
