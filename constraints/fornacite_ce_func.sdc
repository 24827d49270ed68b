source [file join [file dirname [info script]] fornacite_ce_clocks.sdc]

# MODE
# Functional mode: the functional clocks reach the domain roots and scan_clk stops at the test multiplexers.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fornacite_ce_environment.sdc]
source /opt/signoff/sdc.tcl

set apb_clock pclk
source [file join [file dirname [info script]] fornacite_ce_ports.sdc]
source [file join [file dirname [info script]] fornacite_ce_crossings.sdc]
