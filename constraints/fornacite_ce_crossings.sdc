# CROSSINGS
# Every crossing below is bounded at 8.0 ns, below the shorter fast period, with clock latency left out,
# and has no hold check, since the receiving side samples it asynchronously.

# SAMPLE FIFO, clk_smp to clk_est
# The Gray write pointer into the estimator side. The estimator drains faster than the samples arrive, so the
# write side never reads the full flag and synthesis removes the read pointer's way back.
set_max_delay -ignore_clock_latency 8.0 -to [get_pins {u_sample_fifo.u_write_pointer_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_sample_fifo.u_write_pointer_sync.stage1*/D}]

# An entry is read only after its write pointer has passed the synchronizer, two clk_est edges after the write.
set_max_delay -ignore_clock_latency 8.0 -from [get_cells {u_sample_fifo.storage*}] -to [get_clocks clk_est]
set_false_path -hold -from [get_cells {u_sample_fifo.storage*}] -to [get_clocks clk_est]

# POLARITY FIFO, clk_est to clk_smp
# The Gray write pointer into the sample side and the Gray read pointer back into the estimator side.
set_max_delay -ignore_clock_latency 8.0 -to [get_pins {u_polarity_fifo.u_write_pointer_sync.stage1*/D u_polarity_fifo.u_read_pointer_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_polarity_fifo.u_write_pointer_sync.stage1*/D u_polarity_fifo.u_read_pointer_sync.stage1*/D}]

# An entry is read only after its write pointer has passed the synchronizer, two clk_smp edges after the write.
set_max_delay -ignore_clock_latency 8.0 -from [get_cells {u_polarity_fifo.storage*}] -to [get_clocks clk_smp]
set_false_path -hold -from [get_cells {u_polarity_fifo.storage*}] -to [get_clocks clk_smp]

# FRAME HANDSHAKE
# First-pass done toggle into clk_est, frame done toggle and kept frame level back into clk_smp.
set_max_delay -ignore_clock_latency 8.0 -to [get_pins {u_sequencer.u_first_pass_sync.stage1*/D u_sample_domain.u_segment_control.u_done_sync.stage1*/D u_sample_domain.u_segment_control.u_kept_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_sequencer.u_first_pass_sync.stage1*/D u_sample_domain.u_segment_control.u_done_sync.stage1*/D u_sample_domain.u_segment_control.u_kept_sync.stage1*/D}]

# The segment's configuration copy is held from its start word until the frame ends, and the sequencer
# reads it when the first entry of the segment arrives through the sample FIFO.
set_max_delay -ignore_clock_latency 8.0 -from [get_cells {u_sample_domain.u_segment_control.frame_*}] -to [get_cells {u_sequencer.win_start* u_sequencer.pass_limit* u_sequencer.thr_scale*}]
set_false_path -hold -from [get_cells {u_sample_domain.u_segment_control.frame_*}] -to [get_cells {u_sequencer.win_start* u_sequencer.pass_limit* u_sequencer.thr_scale*}]

# CONFIGURATION, pclk to clk_smp
# EN and the configuration's ready level pass synchronizers.
set_max_delay -ignore_clock_latency 8.0 -to [get_pins {u_sample_domain.u_segment_control.u_enable_sync.stage1*/D u_sample_domain.u_segment_control.u_ready_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_sample_domain.u_segment_control.u_enable_sync.stage1*/D u_sample_domain.u_segment_control.u_ready_sync.stage1*/D}]

# CONFIG and THRESHOLD change only in pclk cycles in which EN is 0, more than one APB transfer before EN is
# set, or at presetn. The shadow takes them while the synchronized ready level is 1, and presetn clears that
# level and the next frame's copy's load flag before a value sampled from the clearing registers can pass on.
set_max_delay -ignore_clock_latency 8.0 -from [get_cells {u_apb_regs.win_start* u_apb_regs.pass_limit* u_apb_regs.thr_scale*}] -to [get_cells {u_sample_domain.u_segment_control.shadow_*}]
set_false_path -hold -from [get_cells {u_apb_regs.win_start* u_apb_regs.pass_limit* u_apb_regs.thr_scale*}] -to [get_cells {u_sample_domain.u_segment_control.shadow_*}]

# STATUS, clk_smp to pclk
# Frame busy level and the Gray-coded overrun count. The bound keeps the count's bits within one clk_smp period
# of each other.
set_max_delay -ignore_clock_latency 8.0 -to [get_pins {u_apb_regs.u_busy_sync.stage1*/D u_apb_regs.u_overrun_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_apb_regs.u_busy_sync.stage1*/D u_apb_regs.u_overrun_sync.stage1*/D}]

# STATUS, clk_est to pclk
# Frame held level and the Gray-coded count of starts replaced on the estimator side.
set_max_delay -ignore_clock_latency 8.0 -to [get_pins {u_apb_regs.u_held_sync.stage1*/D u_apb_regs.u_drop_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_apb_regs.u_held_sync.stage1*/D u_apb_regs.u_drop_sync.stage1*/D}]

# CIR STORE B HANDSHAKE, clk_est and pclk
# Request into pclk, acknowledge back into clk_est.
set_max_delay -ignore_clock_latency 8.0 -to [get_pins {u_apb_regs.u_request_sync.stage1*/D u_sequencer.u_grant_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_apb_regs.u_request_sync.stage1*/D u_sequencer.u_grant_sync.stage1*/D}]

# The slot number is held with the request and read on the APB side only once the request has passed
# its synchronizer.
set_max_delay -ignore_clock_latency 8.0 -from [get_cells {u_sequencer.cir_b_slot*}] -to [get_cells {u_apb_regs.busy_slot* u_apb_regs.cir_grant*}]
set_false_path -hold -from [get_cells {u_sequencer.cir_b_slot*}] -to [get_cells {u_apb_regs.busy_slot* u_apb_regs.cir_grant*}]

# INTERRUPT CONTROL, pclk to clk_est
# IRQ_EN level and interrupt clear toggle.
set_max_delay -ignore_clock_latency 8.0 -to [get_pins {u_result_port.u_enable_sync.stage1*/D u_result_port.u_clear_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_result_port.u_enable_sync.stage1*/D u_result_port.u_clear_sync.stage1*/D}]
