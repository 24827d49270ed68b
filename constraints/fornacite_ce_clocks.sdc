# CLOCKS
create_clock -name clk_smp -period 8.0128 [get_ports clk_smp]
create_clock -name clk_est -period 8.3333 [get_ports clk_est]
create_clock -name pclk -period 20.8333 [get_ports pclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Setup uncertainty is 3% of each period.
set_clock_uncertainty -setup 0.2404 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.2500 [get_clocks clk_est]
set_clock_uncertainty -setup 0.6250 [get_clocks pclk]
set_clock_uncertainty -setup 1.2000 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
