# ROOT SELECTS
# Each root multiplexer selects by its switch's test_on flop, which is static in this mode. The case analysis
# sits on the select pins, not on the switch flops, so that the gates' enable checks stay timed. It comes
# first, because the port budgets below take their reference from the clock arrivals that it sets.
set_case_analysis 1 [get_pins {u_occ_smp.u_root_mux.u_cell/S u_occ_est.u_root_mux.u_cell/S u_pclk_mux.u_cell/S}]

source [file join [file dirname [info script]] fornacite_ce_clocks.sdc]

# MODE
# Capture mode: each controller passes two pulses of its functional clock through its capture gate, and the
# APB root takes scan_clk through its root switch.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fornacite_ce_environment.sdc]
source /opt/signoff/sdc.tcl

# The APB registers run on scan_clk in this mode, so the APB budgets count from it.
set apb_clock scan_clk
source [file join [file dirname [info script]] fornacite_ce_ports.sdc]

# A pattern captures one domain, so a path between two domains is never captured in this mode. The crossings
# keep their functional bounds here all the same.
source [file join [file dirname [info script]] fornacite_ce_crossings.sdc]

set switch_mode capture
source [file join [file dirname [info script]] fornacite_ce_switches.sdc]
