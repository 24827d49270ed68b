# ROOT SWITCHES
# The first flop of each switch pair samples the other side's enable. The APB switch's sides run on pclk and
# scan_clk in every mode, and in shift mode a controller's sides run on its functional clock and on scan_clk,
# so these first stages are bounded as crossings, with no hold check. In func and capture mode both sides of a
# controller run on its functional clock and their paths are timed as they are.
set switch_roots {u_pclk_switch}
if {$switch_mode eq "shift"} {
  lappend switch_roots u_occ_smp.u_switch u_occ_est.u_switch
}
set switch_first_stages {}
foreach root $switch_roots {
  lappend switch_first_stages $root.func_off_stage1_reg/D $root.test_on_stage1_reg/D
}
set_max_delay -ignore_clock_latency 8.0 -to [get_pins $switch_first_stages]
set_false_path -hold -to [get_pins $switch_first_stages]
