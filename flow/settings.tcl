# DESIGN
set design_name fornacite_ce
set project_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $project_root build flow]
set synth_dir [file join $project_root build synth]
set report_dir [file join $build_dir reports]

# The RTL's default window applies unless WINDOW_TAPS is set in the environment.
set window_taps ""
if {[info exists ::env(WINDOW_TAPS)] && $::env(WINDOW_TAPS) ne ""} {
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
set typical_corner typ_1p20V_25C
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib
set typical_cell_lib $platform_dir/lib/sg13g2_stdcell_$typical_corner.lib
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set layer_map $platform_dir/sg13g2.map
set klayout_tech $platform_dir/sg13g2.lyt
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

set seg_master RM_IHPSG13_1P_512x64_c2_bm_bist
set side_master RM_IHPSG13_1P_256x48_c2_bm_bist
set cir_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters [list $seg_master $side_master $cir_master]

# SRAM views come from the kit's own folder. The flow platform's copies of the single-port Liberty give DOUT a
# max_capacitance of 6.4e-14 pF, a unit slip for 0.064, which stops repair_design.
set macro_lefs {}
set macro_gds {}
set slow_macro_libs {}
set fast_macro_libs {}
set typical_macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend macro_gds $sram_dir/gds/$master.gds
  lappend slow_macro_libs $sram_dir/lib/${master}_$slow_corner.lib
  lappend fast_macro_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib   ;# the kit's SRAM fast corner is at -55 C
  lappend typical_macro_libs $sram_dir/lib/${master}_$typical_corner.lib
}

# SYNTHESIS
set synth_netlist $synth_dir/$design_name.v
set synth_clock_ps 8000
# Plain flops map to sg13g2_dfrbpq_1 alone, the flop that the scan swap replaces.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# CONSTRAINTS
set constraints_dir [file join $project_root constraints]
set func_sdc [file join $constraints_dir ${design_name}_func.sdc]
set shift_sdc [file join $constraints_dir ${design_name}_shift.sdc]
set capture_sdc [file join $constraints_dir ${design_name}_capture.sdc]
set modes {func shift capture}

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
set scan_flops sg13g2_sdfrbpq_*     ;# every size, since timing-driven placement upsizes a few
set scan_chains 8
set scan_enable_port scan_en
# The controllers count capture pulses while the chains shift, so their flops stay out of the chains. The APB
# root switch's flops stay out too: stitched into a chain, its test pair would move the APB root's select
# while the chains shift.
set scan_excluded {u_occ_smp.* u_occ_est.* u_pclk_switch.*}
set scan_in_port scan_in
set scan_roots {clk_smp u_occ_smp clk_est u_occ_est pclk u_pclk_mux}   ;# domain and the cell at its root
set scan_row_pitch 30.0             ;# rows of the serpentine that orders a chain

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
set min_clock_layer Metal4          ;# clock nets keep off the crowded Metal2 and Metal3
set clock_layers {Metal4 Metal5}
# fF/um of wire in the estimates: the extraction of long nets that run mostly on one layer (run r25c), scaled by
# 1.12 as for the slow corner. The platform's Metal5 figure is half of that.
set wire_capacitance {Metal2 0.137 Metal3 0.181 Metal4 0.167 Metal5 0.198}
set place_density 0.62
set sram_register_depth 3          ;# gates followed from an SRAM output to the register that captures it
set sram_register_offset 3.0       ;# um from the pin into the channel

# TIE CELLS
set tie_max_fanout 8                ;# the kit's fanout limit
set tie_reach 40.0                  ;# loads in one square of this size may share a tie cell

# REPAIR
set slew_margin 20
set cap_margin 20
set setup_margin 0.0
set repair_max_utilization 80

# CLOCK TREE
set clock_gate_master sg13g2_slgcp_1
set clock_gate_fanout 6             ;# registers on one clock gate copy: eight give sg13g2_slgcp_1 151 ps at typical
set controller_fanin_levels 4      ;# gates that feed only a controller move with it
set read_data_ports apb_prdata*
set read_data_width 32
set read_data_region_width 40.0     ;# um, strip along the east edge that takes the read data registers
set read_data_scan_buffer sg13g2_buf_1 ;# between a read data register and a scan input outside the strip
set read_data_region_margin 10.0    ;# um past the first and last read data pin
set clock_gate_span 30.0            ;# widest gate copy cluster, um: 60 gave 27 fF of wire and 164 ps of typical slew
# Gates enabled on under 10% of the workload's edges (sample FIFO entries 2.6%, polarity FIFO entries 0.09%,
# configuration 0.01%)
set clock_raised_gates {u_sample_fifo.g_entry*.u_entry_gate.u_cell u_polarity_fifo.g_entry*.u_entry_gate.u_cell
  u_sample_domain.u_segment_control.u_config_gate.u_cell}
set clock_raised_gate_count 25
set port_clock_buffer sg13g2_buf_8
set root_mux_master sg13g2_mux2_2
set root_select_pins {u_occ_smp.u_root_mux.u_cell/S u_occ_est.u_root_mux.u_cell/S u_pclk_mux.u_cell/S}
set cts_leaf_buffer sg13g2_buf_4
set cts_buffer sg13g2_buf_16
set cts_cluster_size 8              ;# Liberty allows a fanout of 8 on clock nets too
set cts_cluster_span 60.0           ;# widest leaf cluster, um
set clock_macro_levels 4           ;# tree levels whose groups do not reach across an SRAM
set clock_macro_margin 5.0          ;# um inside an SRAM outline that a group may reach
set cts_branch_fanout 8             ;# children of a buffer above the leaves, the fanout limit
set cts_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# tree buffer sizes, smallest first
set cts_sizing_slew 0.150           ;# ns, slowest transition at a tree buffer's loads, slow corner
set cts_trunk_load 0.150            ;# pF, a tree net above this keeps the largest size
set cts_sizing_scope buffer         ;# buffer: each buffer its own size; level: one size per level and domain
set cts_size_leaves 0               ;# the leaf buffers keep cts_leaf_buffer, as fast as the gate copies beside them
set cts_late_band 0.10              ;# ns below a domain's latest leaf driver whose parent grows
set cts_late_rounds 3
set skew_padding_buffer sg13g2_buf_2
set skew_padding_band 0.20          ;# ns below the latest leaf driver that needs no padding
set skew_padding_rounds 16
set scan_clock_port scan_clk
set scan_clock_entries {clk_smp {u_occ_smp.*} clk_est {u_occ_est.*} pclk {u_pclk_switch.* u_pclk_mux.*}}   ;# cells where scan_clk enters each domain
set scan_balance_buffer sg13g2_buf_2 ;# about 0.1 ns a step on the scan_clk branches
set scan_balance_band 0.08          ;# ns between the domains' mean shift-mode arrivals, over half a step
set scan_balance_rounds 12
set clock_skew_limit 0.6
set clock_insertion_limit 3.0

# RESET TREES
set reset_ports {rst_smp_n rst_est_n presetn}
set reset_synchronizers {u_rst_smp u_rst_smp_est u_rst_smp_pclk u_rst_est u_rst_est_smp u_rst_est_pclk u_rst_pclk u_rst_pclk_est u_rst_pclk_smp}
set reset_sync_domains {u_rst_smp clk_smp u_rst_smp_est clk_smp u_rst_smp_pclk clk_smp u_rst_est clk_est u_rst_est_smp clk_est u_rst_est_pclk clk_est u_rst_pclk pclk u_rst_pclk_est pclk u_rst_pclk_smp pclk}
set reset_buffer_patterns {sg13g2_buf_* sg13g2_dlygate*}   ;# cells that a reset net's distribution may hold
set reset_fanout 8                  ;# loads of a leaf and children of a branch node, the fanout limit
set reset_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# smallest first; the trunk takes the largest
set reset_leaf_span 100.0           ;# um, widest leaf cluster; a net within it and the fanout is driven directly
set reset_branch_span 400.0         ;# um, widest group of a branch level; doubled where no two nodes lie within it
set reset_sizing_slew 0.30          ;# ns, slowest transition at a tree level's loads, slow corner
set reset_sync_offset 15.0          ;# um from the sinks' centroid towards the clock root
set reset_macro_margin 10.0         ;# um kept from an SRAM outline by a tree buffer

# TIMING REPAIR AFTER THE TREE
set hold_margin 0.1
set sram_hold_cell sg13g2_dlygate4sd3_1
set sram_hold_rounds 4
set post_cts_setup_margin 0.05

# GLOBAL ROUTE
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 20
set antenna_margin_step 30         ;# added to the margin in each later antenna round

# ECO ON THE ROUTED DATABASE
set eco_electrical_rounds 3
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set clock_trim_skew 0.25           ;# ns: the trees' 0.19 ns at global route and 0.06 of the 0.08 ns that routing may add
set clock_lift_window 0.10         ;# ns: an early branch's own spread
set clock_lift_gain 0.01           ;# ns: least lead of an early branch over the rest worth a resize
set clock_lift_rounds 8
set clock_lift_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_lift_smallest sg13g2_buf_4
set eco_drive_buffer sg13g2_buf_8   ;# beside a gate, flop or SRAM output that drives a long net
set eco_load_buffer sg13g2_buf_4    ;# beside a load that a long net still reaches too slowly

# DETAILED ROUTE
set route_end_iteration 30
set antenna_rounds 3

# FILL
# Plain fill only, since the kit's decap cells break M1.b next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
