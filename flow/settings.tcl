# DESIGN
set design_name fornacite_ce
set project_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $project_root build flow]
set synth_dir [file join $project_root build synth]
set report_dir [file join $build_dir reports]

set window_taps 32
if {[info exists ::env(WINDOW_TAPS)]} {
  set window_taps $::env(WINDOW_TAPS)
}

set rtl_dir [file join $project_root rtl]

set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib

set seg_master RM_IHPSG13_1P_512x64_c2_bm_bist
set side_master RM_IHPSG13_1P_256x48_c2_bm_bist
set cir_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters [list $seg_master $side_master $cir_master]

# SRAM views come from the kit's own folder. The flow platform's copies of the single-port Liberty give DOUT a
# max_capacitance of 6.4e-14 pF, a unit slip for 0.064, which stops repair_design.
set macro_lefs {}
set slow_macro_libs {}
set fast_macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend slow_macro_libs $sram_dir/lib/${master}_$slow_corner.lib
  lappend fast_macro_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib   ;# the kit's SRAM fast corner is at -55 C
}

# SYNTHESIS
set synth_netlist $synth_dir/$design_name.v
set synth_clock_ps 8000
# Plain flops map to sg13g2_dfrbpq_1 alone, the flop that the scan swap replaces.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# CONSTRAINTS
set func_sdc [file join $project_root constraints ${design_name}_func.sdc]

# FLOORPLAN
set core_utilization 0.52
set aspect_ratio 1.5
set core_margin 10.0
set macro_halo 40.0
set capture_channel 140.0           ;# segment bank and side store facing one channel
set facing_channel 80.0             ;# any two macro edges whose pins face each other
set pair_gap 20.0                   ;# side stores back to back, no pins between them
set centre_gap 140.0                ;# between the CIR stores, for the south capture rows
set keepout_size 150.0
set keepout_halo 20.0
set keepout_layers {Metal1 Metal2 Metal3}
set min_band_height 150.0
set pin_hor_layer Metal3
set pin_ver_layer Metal2
set pin_edge_clearance 20.0         ;# pins stay this far from a macro corner

# SCAN
set scan_master sg13g2_sdfrbpq_1
set scan_chains 8
set scan_enable_port scan_en
# The controllers count capture pulses while the chains shift, so their flops stay out of the chains.
set scan_excluded {u_occ_smp.* u_occ_est.*}

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 10.0

# PLACEMENT
set min_signal_layer Metal2
set max_signal_layer Metal5
set place_density 0.62

# REPAIR
set slew_margin 20
set cap_margin 20
set setup_margin 0.0
set repair_max_utilization 80
