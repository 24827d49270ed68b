include = ["signoff/fornacite_ce.limits.toml", "signoff/fornacite_ce.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/fornacite_ce.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CLOCKS
# In func mode scan_clk still reaches the APB switch's test pair, which scan_mode holds cleared there, so the
# clock is stated for that mode with the period and uncertainty that the specification gives it in test.
[[timing.clock]]
name = ["scan_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fornacite_ce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fornacite_ce_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fornacite_ce_capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# COVERAGE
[[coverage.exclude]]
module = "fce_outlier_detector"
text = ["count > 3'd3"]
reason = "at 24 taps a sample position has three taps, so one pass raises a reduction by three at most"

[[coverage.exclude]]
module = "fce_sequencer"
text = ["default: state_next = IDLE"]
reason = "no input leads to an unused state code"

# MUTANTS
[[mutants.keep]]
module = "fce_reset_mux"
reason = "a gate netlist of kit cells whose second product term is redundant by design: with the reset input low the second stage is cleared, so both terms are 0 and the output cannot pulse as scan_mode changes. A mutant there removes only that hazard freedom, which no zero-delay simulation shows, and the proof that would set it aside cuts the kit cells out. The hazard freedom is checked on the netlists by the test-exit hold check"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the block decodes each transfer in its setup phase from apb_psel and gives apb_pready in the access phase, so the enable carries nothing new (interface note, APB port)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the word; every register and CIR word is 32 bits wide (interface note, APB port)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field lies above bit 15; writes to unnamed fields are ignored (interface note, APB port)"

# CROSSINGS
# Resets in capture mode come first: scan_mode bypasses the reset synchronizers, so each raw reset pin reaches
# its flops directly and the tester holds it steady through the capture pulses.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["presetn", "rst_est_n", "rst_smp_n"]
reason = "capture mode: the reset synchronizers are bypassed by scan_mode, and the tester keeps every reset pin static from before scan_en falls until after the last capture pulse"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn", "rst_est_n", "rst_smp_n"]
reason = "each reset pin enters every domain that it resets through a two-flop reset synchronizer, asserted at once and released on that domain's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cir_grant_reg", "u_apb_regs.config_ready_reg", "u_apb_regs.enable_reg", "u_apb_regs.irq_clear_toggle_reg", "u_apb_regs.irq_enable_reg", "u_polarity_fifo.read_binary[4]_reg", "u_polarity_fifo.read_gray[*]_reg", "u_polarity_fifo.write_binary[4]_reg", "u_polarity_fifo.write_gray[*]_reg", "u_sample_domain.u_first_pass.first_pass_toggle_reg", "u_sample_domain.u_segment_control.frame_busy_reg", "u_sample_domain.u_segment_control.overrun_count[*]_reg", "u_sample_fifo.write_binary[3]_reg", "u_sample_fifo.write_gray[*]_reg", "u_sequencer.cir_b_request_reg", "u_sequencer.drop_count[*]_reg", "u_sequencer.frame_done_toggle_reg", "u_sequencer.frame_held_reg", "u_sequencer.frame_kept_reg"]
reason = "levels, toggles, Gray-coded event counts and Gray-coded FIFO pointers, each through a two-flop synchronizer; the pointers' top binary bit is the top Gray bit, which synthesis merges"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage[*]_reg"]
reason = "sample FIFO words, read by clk_est only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_polarity_fifo.storage[*]_reg"]
reason = "polarity FIFO words, read by clk_smp only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.win_start[*]_reg", "u_apb_regs.thr_scale[*]_reg", "u_apb_regs.pass_limit[*]_reg"]
to = ["u_sample_domain.u_segment_control.shadow_win_start[*]_reg", "u_sample_domain.u_segment_control.shadow_thr_scale[*]_reg", "u_sample_domain.u_segment_control.shadow_pass_limit[*]_reg"]
reason = "configuration, written only in pclk cycles in which EN is 0, at least one APB transfer before the write that sets EN (interface note, APB port), or cleared by presetn; the clk_smp shadow loads it while the synchronized ready level is 1, or in the edges after clk_smp's own reset, which changes no register; presetn clears that level and the load flag of the next frame's copy at once through their reset, before a value that the shadow sampled from the clearing registers can pass into that copy, and the frame's copy takes only the next frame's copy"

[[crossing]]
scheme = "qualified"
from = ["u_sample_domain.u_segment_control.frame_win_start[*]_reg", "u_sample_domain.u_segment_control.frame_thr_scale[*]_reg", "u_sample_domain.u_segment_control.frame_pass_limit[*]_reg"]
to = ["u_sequencer.win_start[*]_reg", "u_sequencer.thr_scale[*]_reg", "u_sequencer.pass_limit[*]_reg"]
reason = "the frame's configuration copy, held by clk_smp for the whole frame and taken by clk_est when the frame's first sample FIFO entry arrives through the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.cir_b_slot[*]_reg"]
to = ["u_apb_regs.busy_slot[*]_reg", "u_apb_regs.cir_grant_reg"]
reason = "the slot that CIR store B writes, held by clk_est while its request is up and taken by pclk when the synchronized request rises"

# ROOT SWITCHES
# Only the APB switch's functional off state crosses in the searched modes: it enters the test pair on
# scan_clk. The controllers' pairs share one clock in func and capture mode, and the way back into a
# functional pair is held constant there, by the test pair's clear in func mode and by scan_mode in the
# OR before the pair's first stage in capture mode. The domain reset pins clear the functional pairs under
# the reset entry above, and the pairs' input is 0 whenever those resets are released in func mode.
[[crossing]]
scheme = "synchroniser"
from = ["u_pclk_switch.func_off_stage2_reg"]
reason = "root switch enable: the APB switch's test side opens only after the functional side's off state has passed the test pair, a two-flop synchronizer on scan_clk, and the root multiplexer's select follows that pair's second stage"

[[crossing]]
scheme = "static"
from = ["scan_cap_smp", "scan_cap_est"]
reason = "tester pins that choose which fast domains capture; set before scan_en falls and held through the capture, and the clock gate they enable passes no edge outside capture mode"

# GOALS
# Release 2.0 rebuilds the clock network for power: the block on the workload run at typical, against 58.49 mW
# in release 1.1.
[[goal]]
figure = "power_mw"
max = 52.0
