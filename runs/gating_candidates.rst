Release 3.1: register clock gating candidates
=============================================

Release 3.0 has 4,954 registers, and 2,828 of them sit behind an ``fce_clock_gate``. The remaining clk_smp and clk_est registers that load under a condition are candidates for a gate of their own. We listed every such group in the 3.0 RTL, measured how often it loads on the workload run, counted the gate copies it would get in 3.0's placement, and read how late its enable is in 3.0's routed database. The groups marked "gate" below are gated in the 3.1 RTL.

Where the power goes
--------------------

``scripts/power_split.py`` splits run c31's sign-off power table (workload activity, typical corner) by unit and kind. Its output is in ``runs/power_split_c31.txt``. Registers and SRAMs take 26.294 mW of 48.851 mW.

.. list-table:: Run c31, registers and SRAMs by kind
   :header-rows: 1

   * - Kind
     - Cells
     - mW
     - uW each
   * - SRAM macros
     - 10
     - 10.302
     -
   * - Gated clk_smp registers
     - 1,631
     - 1.780
     - 1.09
   * - Gated clk_est registers
     - 1,197
     - 3.246
     - 2.71
   * - Ungated clk_smp registers
     - 529
     - 2.882
     - 5.45
   * - Ungated clk_est registers
     - 1,479
     - 7.800
     - 5.27
   * - pclk registers
     - 98
     - 0.201
     - 2.05
   * - Controller registers ahead of the roots
     - 20
     - 0.083
     -

The 1,480 gate copies take 4.588 mW, the tree and port buffers 11.478 mW and the 423 padding buffers 1.532 mW. An ungated register costs about 5.3 uW at typical, above the 4 uW used in the estimates below, so the estimates understate the saving.

Measurement
-----------

``scripts/gating_candidates.sh`` runs every step on the RTL of release 3.0 (commit 4d0a901), with ``LAYOUT_BUILD`` set to the 3.0 build folder.

- Groups. The generic synthesis of ``flow/synth.tcl``, stopped before mapping, leaves each register's load enable on the enable pin of its flop, under the flop name of the mapped netlist. A group is the set of ungated flops on ``smp_root`` or ``est_root`` that share one enable, taken per RTL instance. We found 63 groups with 1,478 registers. A register whose hold the generic synthesis folds into plain logic is not found this way (the sequencer's ``passes`` and ``outcome[1:0]``). Every remaining register of five bits or more loads on every cycle in the RTL.
- Share. ``tb/load_enable_probe.sv`` binds one counter to each group, with the group's load condition written as in the RTL. It counts the clock edges with the condition true, over the same window as the gate activity script (all three resets released to the end of the ``workload`` test, 58,707 clk_smp and 56,439 clk_est edges). It also checks that the registers never change after an edge with the condition low, so a condition that misses a load fails the run. The script also fails when a group of the generic netlist has no counter, or when a counter's registers do not fall in one group. A counter whose registers already sit behind a gate is left out, so the script also runs on the 3.1 RTL, where it finds the 39 groups left ungated.
- Copies. ``scripts/gate_copies.tcl`` reads the placed database ``3_4_repair.odb`` and splits each group's flops with ``split_by_location`` taken from ``flow/cts.tcl`` (at most 6 registers within 30 um, split at SRAM outlines with the 5 um margin). The same count for the 27 existing gates gives 1,480 copies for 2,828 registers, which is exactly what the 3.0 tree stage built.
- Enable timing. The same script reads ``5_1_grt.odb`` with the functional constraints and global-route parasitics. The slack is the worst setup path into the group's registers through the enable net or a net or register of the condition's own signals (marked "enable"). Where none of them survives mapping, it is the worst slack at the registers' D pins (marked "(D)"), which no enable path can undercut.

A group is gated when all of the following hold:

- the saving n x 4 uW x (1 - s) is at least 1.5 times the copies' cost of 3.1 uW each,
- the net saving is at least 15 uW,
- the enable slack is at least 1.4 ns, because a copy clocks about 0.4 ns ahead of its registers once its latch setup is counted, and 1 ns must remain,
- it is not a broadcast register of the refinement correlator that loads on every pulse.

Results
-------

.. list-table:: Candidates by decision (estimates at typical)
   :header-rows: 1

   * - Decision
     - Groups
     - Registers
     - Copies
     - Net saving (uW)
   * - gate
     - 24
     - 1,065
     - 449
     - 2,171.8
   * - leave
     - 39
     - 413
     - 185
     -

Notes on the larger groups left ungated:

- The detector's threshold product (g33, 139.7 uW) shows 0.939 ns, but ``multiply_step`` also selects the scale digit into the carry-save rows, so the figure includes the data path. Its enable is two gate levels from flops, so it is the first group to gate once the enable alone has been timed.
- The result port words (g62) and the STS word counter (g14) load on ``res_ready`` and ``sts_valid``, which arrive 3.8 and 4.2 ns into the cycle. Only the D pin bound (+1.230 and +1.248 ns) is known for them.
- The sequencer's frame count, issue count and CIR B slot (g42, g44, g43) have enables under 0.7 ns.
- The refinement aligner's output register (g29) is the broadcast register. Its input state (g28) loads on 54% of the edges and saves less than 1.5 times its copies.

RTL change
----------

Each gated group has an ``fce_clock_gate`` named ``u_<group>_gate`` in its own module, with the RTL's load condition on ``enable`` and ``scan_en`` on ``test_enable``, brought down the hierarchy as for the existing gates. The registers lose their enable multiplexer. Where they shared an ``always_ff`` with registers of another condition, the block was split. The aligner and the energy accumulator serve both correlators, so they take a parameter (``CLOCK_GATES``, ``CLOCK_GATE``) that only the real-time aligner and the pass-0 energy set. The refinement instances keep their enables on the free-running clock.

The load-enable probe on the changed RTL gives the same counts for all 63 groups as on 3.0 (clock edges, edges with the condition true, edges after which the registers changed, and no change after an edge with the condition low), so the gated registers load on exactly the cycles they loaded before. Every run of the top testbench in ``design.json`` passes, and the workload still gives ``FIGURE pass_cycles 2088``.

.. list-table:: Synthesis with ``flow/synth.tcl``, before and after
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Clock gates
     - ``sg13g2_mux2_1``
     - Enable multiplexers (``mux2`` from a flop's own Q to its D)
   * - 3.0
     - 33,366
     - 4,954
     - 35
     - 409
     - 349
   * - 3.1 RTL
     - 31,405
     - 4,954
     - 59
     - 131
     - 20

The cell count falls by 1,961, far more than the 329 enable multiplexers, because synthesis had mapped the other enables into AND-OR cells.

Not yet checked:

- The savings are estimates from the per-pin figures above. The power of the 3.1 build decides.
- The copies are counted in 3.0's placement. The capture registers of the segment and side stores sit along the macro pin edges, so their copies follow the pins, and the tree stage must show that the copies keep the 0.9 ns of the SRAM read paths.
- The enable slack is a 3.0 figure. The 3.1 target is +0.3 ns at global route for every new gate's enable.

In the Registers column a name after ``../`` is held under the parent's name in the netlist (``hold[0]`` as ``u_sample_domain.polarity``, the result port's outputs as the top-level ports).

.. Generated by scripts/gating_candidates.py.

===== ======= ================================= ====================================================================================== ==================================================================================================================================== === ===== ====== ========= ======= ====== ========== =============================================================================
Group Clock   Instance                          Registers                                                                              Load condition                                                                                                                       n   s     Copies Saving uW Cost uW Net uW Slack ns   Decision
===== ======= ================================= ====================================================================================== ==================================================================================================================================== === ===== ====== ========= ======= ====== ========== =============================================================================
g08   clk_smp u_sample_domain.u_aligner         previous_data previous_weight polarity_history                                         ``take``                                                                                                                             112 0.209 49     354.2     151.9   202.3  +1.761 (D) gate
g09   clk_smp u_sample_domain.u_aligner         out_data out_weight out_sign_valid out_negative                                        ``emit``                                                                                                                             86  0.208 25     272.4     77.5    194.9  +1.477     gate
g19   clk_est u_seg_ram1                        rdata                                                                                  ``read_pending``                                                                                                                     64  0.136 23     221.2     71.3    149.9  +1.836     gate
g21   clk_est u_seg_ram3                        rdata                                                                                  ``read_pending``                                                                                                                     64  0.136 23     221.2     71.3    149.9  +2.295     gate
g18   clk_est u_seg_ram0                        rdata                                                                                  ``read_pending``                                                                                                                     64  0.136 24     221.2     74.4    146.8  +3.961     gate
g20   clk_est u_seg_ram2                        rdata                                                                                  ``read_pending``                                                                                                                     64  0.136 24     221.2     74.4    146.8  +2.680     gate
g07   clk_smp u_sample_domain.u_front_end       pulse_data pulse_weight                                                                ``emit``                                                                                                                             80  0.209 36     253.0     111.6   141.4  +2.931     gate
g33   clk_est u_detector                        product_sum product_carry product_bit multiply_step                                    ``(scan_start || multiply_step <= 3'd6)``                                                                                            56  0.003 27     223.4     83.7    139.7  +0.939     leave (enable slack under 1.4 ns)
g17   clk_est u_store_writer                    store_data store_weight store_polarity entry_first entry_last entry_status store_pulse ``fifo_valid``                                                                                                                       96  0.218 53     300.4     164.3   136.1  +4.008     gate
g35   clk_est u_detector                        hit_set reduction                                                                      ``(frame_start | scan_end)``                                                                                                         40  0.000 16     159.9     49.6    110.3  +4.847     gate
g62   clk_est u_result_port                     ../res_data ../res_valid word_index                                                    ``(present | word_taken)``                                                                                                           35  0.001 11     139.9     34.1    105.8  +1.230 (D) leave (enable slack under 1.4 ns)
g36   clk_est u_detector                        strongest_index strongest_power                                                        ``(scan_start | (power_valid & stronger))``                                                                                          38  0.002 17     151.7     52.7    99.0   +4.682     gate
g29   clk_est u_ref_aligner                     out_data out_weight out_sign_valid out_negative                                        ``emit``                                                                                                                             86  0.541 26     157.9     80.6    77.3   +3.628     leave (broadcast register of the refinement correlator, loads every pulse)
g06   clk_smp u_sample_domain.u_front_end       assembly upper_next                                                                    ``take``                                                                                                                             65  0.419 24     151.2     74.4    76.8   +2.203 (D) gate
g22   clk_est u_side_ram0                       rdata                                                                                  ``read_pending``                                                                                                                     34  0.136 14     117.5     43.4    74.1   +3.479     gate
g23   clk_est u_side_ram1                       rdata                                                                                  ``read_pending``                                                                                                                     34  0.136 14     117.5     43.4    74.1   +2.652     gate
g24   clk_est u_side_ram2                       rdata                                                                                  ``read_pending``                                                                                                                     34  0.136 14     117.5     43.4    74.1   +4.473     gate
g25   clk_est u_side_ram3                       rdata                                                                                  ``read_pending``                                                                                                                     34  0.136 14     117.5     43.4    74.1   +3.595     gate
g38   clk_est u_detector                        over_mask                                                                              ``(~scan_start & power_valid)``                                                                                                      24  0.009 10     95.1      31.0    64.1   +4.706     gate
g41   clk_est u_sequencer                       win_start pass_limit thr_scale                                                         ``segment_start``                                                                                                                    26  0.000 13     104.0     40.3    63.7   +3.421 (D) gate
g15   clk_est u_cir_ram_a                       read_data                                                                              ``read_pending``                                                                                                                     32  0.003 21     127.7     65.1    62.6   +2.580     gate
g28   clk_est u_ref_aligner                     previous_data previous_weight polarity_history                                         ``take``                                                                                                                             112 0.544 51     204.2     158.1   46.1   +3.287 (D) leave (saving under 1.5 x copies)
g16   clk_est u_store_writer.u_energy           energy                                                                                 ``(clear | pulse_valid)``                                                                                                            26  0.218 14     81.3      43.4    37.9   +5.209     gate
g02   clk_smp u_sample_domain.u_polarity_reader hold ../polarity                                                                       ``(~early_end & (pulse_taken | (read_pop & mark_ok)))``                                                                              16  0.209 8      50.6      24.8    25.8   +2.168 (D) gate
g42   clk_est u_sequencer                       frame_count                                                                            ``(record_valid && record_taken)``                                                                                                   8   0.000 3      32.0      9.3     22.7   +0.629 (D) leave (enable slack under 1.4 ns)
g05   clk_smp u_sample_domain.u_polarity_reader word_index                                                                             ``fifo_pop``                                                                                                                         7   0.013 3      27.6      9.3     18.3   +3.082 (D) gate
g14   clk_est u_sts_port                        word_count                                                                             ``fifo_valid``                                                                                                                       7   0.014 3      27.6      9.3     18.3   +1.248 (D) leave (enable slack under 1.4 ns)
g12   clk_smp u_sample_domain.u_first_pass      tap_index                                                                              ``cir_write``                                                                                                                        6   0.002 2      23.9      6.2     17.7   +5.284     gate
g44   clk_est u_sequencer                       issue_count                                                                            ``(state_next != state || state == SCAN || state == WRITE)``                                                                         6   0.013 2      23.7      6.2     17.5   +0.199     leave (enable slack under 1.4 ns)
g37   clk_est u_detector                        first_index first_valid                                                                ``(scan_start | (power_valid & over & ~first_valid))``                                                                               7   0.001 4      28.0      12.4    15.6   +5.649     gate
g00   clk_smp u_sample_domain.u_segment_control word_count                                                                             ``(start_accepted | segment_word)``                                                                                                  12  0.419 4      27.9      12.4    15.5   +1.486     gate
g39   clk_est u_detector                        tap_index                                                                              ``(scan_start | power_valid)``                                                                                                       6   0.009 3      23.8      9.3     14.5   +5.609     leave (net under 15 uW)
g10   clk_smp u_sample_domain.u_aligner         skip_count                                                                             ``(take & (in_first | skip_count != 5'd0))``                                                                                         5   0.001 2      20.0      6.2     13.8   +5.234     leave (net under 15 uW)
g30   clk_est u_ref_aligner                     skip_count                                                                             ``(take & (in_first | skip_count != 5'd0))``                                                                                         5   0.003 2      19.9      6.2     13.7   +5.570     leave (net under 15 uW)
g34   clk_est u_detector                        product_low                                                                            ``(scan_start || multiply_step < 3'd6)``                                                                                             6   0.002 4      23.9      12.4    11.5   +1.076     leave (net under 15 uW, enable slack under 1.4 ns)
g45   clk_est u_sequencer                       write_index                                                                            ``(state == REQUEST || (deliver & writing))``                                                                                        6   0.003 4      23.9      12.4    11.5   +5.132     leave (net under 15 uW)
g04   clk_smp u_sample_domain.u_polarity_reader pulse_index                                                                            ``(early_end | pulse_taken)``                                                                                                        4   0.209 1      12.7      3.1     9.6    +3.493 (D) leave (net under 15 uW)
g46   clk_est u_sequencer                       end_failed end_status                                                                  ``((segment_complete | segment_failed) & ~discarding & ~drop_start)``                                                                3   0.000 1      12.0      3.1     8.9    +6.451     leave (net under 15 uW)
g48   clk_est u_sequencer                       first_pass_seen slot_a                                                                 ``(first_pass_take | (first_pass_pending & discard_late))``                                                                          3   0.000 1      12.0      3.1     8.9    +5.258     leave (net under 15 uW)
g55   clk_est u_sequencer                       starts_behind                                                                          ``((accept & start_pending & ~(take & starts_behind == 2'd0)) | (take & starts_behind != 2'd0))``                                    2   0.000 1      8.0       3.1     4.9    +5.655     leave (net under 15 uW)
g49   clk_est u_sequencer                       frame_slot_a                                                                           ``first_pass_take``                                                                                                                  2   0.000 1      8.0       3.1     4.9    +4.353 (D) leave (net under 15 uW)
g50   clk_est u_sequencer                       outcome[2] outcome[3]                                                                  ``(take | (state == SEGMENT && !abort && end_pending && end_failed))``                                                               2   0.000 1      8.0       3.1     4.9    +4.945     leave (net under 15 uW)
g26   clk_est u_read_pipeline                   read_pulse                                                                             ``(start | (~stop & read_issue))``                                                                                                   11  0.545 5      20.0      15.5    4.5    +2.360     leave (saving under 1.5 x copies, net under 15 uW)
g32   clk_est u_ref_energy                      energy                                                                                 ``(clear | pulse_valid)``                                                                                                            26  0.545 14     47.4      43.4    4.0    +3.391     leave (saving under 1.5 x copies, net under 15 uW)
g13   clk_smp u_sample_domain.u_first_pass      slot first_pass_toggle                                                                 ``last_write``                                                                                                                       3   0.000 3      12.0      9.3     2.7    +4.772 (D) leave (saving under 1.5 x copies, net under 15 uW)
g43   clk_est u_sequencer                       cir_b_slot                                                                             ``(record_valid && record_taken && cir_valid)``                                                                                      2   0.000 2      8.0       6.2     1.8    +0.416 (D) leave (saving under 1.5 x copies, net under 15 uW, enable slack under 1.4 ns)
g01   clk_smp u_sample_domain.u_segment_control overrun_toggle                                                                         ``start_dropped``                                                                                                                    1   0.000 1      4.0       3.1     0.9    +2.345 (D) leave (saving under 1.5 x copies, net under 15 uW)
g56   clk_est u_sequencer                       newest_aborted                                                                         ``((accept & start_pending & ~(take & starts_behind == 2'd0)) | (~(take & starts_behind != 2'd0) & abort & starts_behind != 2'd0))`` 1   0.000 1      4.0       3.1     0.9    +6.240     leave (saving under 1.5 x copies, net under 15 uW)
g61   clk_est u_sequencer                       drop_toggle                                                                            ``(drop_start | lose_start)``                                                                                                        1   0.000 1      4.0       3.1     0.9    +3.597 (D) leave (saving under 1.5 x copies, net under 15 uW)
g51   clk_est u_sequencer                       outcome[4]                                                                             ``(take | (abort && state inside {SEGMENT, FIRST_PASS, SCAN, SCAN_WAIT, READ, DRAIN}))``                                             1   0.000 1      4.0       3.1     0.9    +4.806     leave (saving under 1.5 x copies, net under 15 uW)
g52   clk_est u_sequencer                       outcome[5]                                                                             ``(take | timeout_event)``                                                                                                           1   0.000 1      4.0       3.1     0.9    +4.784 (D) leave (saving under 1.5 x copies, net under 15 uW)
g60   clk_est u_sequencer                       frame_done_toggle                                                                      ``((record_valid && record_taken && notify) || drop_end)``                                                                           1   0.000 1      4.0       3.1     0.9    +6.797     leave (saving under 1.5 x copies, net under 15 uW)
g57   clk_est u_sequencer                       notify                                                                                 ``(take | abort)``                                                                                                                   1   0.000 1      4.0       3.1     0.9    +4.977 (D) leave (saving under 1.5 x copies, net under 15 uW)
g53   clk_est u_sequencer                       start_pending                                                                          ``(~(take & starts_behind != 2'd0) & ((accept & (~start_pending | take)) | take))``                                                  1   0.000 1      4.0       3.1     0.9    +6.471     leave (saving under 1.5 x copies, net under 15 uW)
g54   clk_est u_sequencer                       start_aborted                                                                          ``(take | (accept & ~start_pending) | (abort & start_pending & starts_behind == 2'd0))``                                             1   0.000 1      4.0       3.1     0.9    +6.216     leave (saving under 1.5 x copies, net under 15 uW)
g40   clk_est u_detector                        new_hits                                                                               ``scan_end``                                                                                                                         1   0.000 1      4.0       3.1     0.9    +5.552     leave (saving under 1.5 x copies, net under 15 uW)
g58   clk_est u_sequencer                       aligned_done                                                                           ``(pass_clear | aligned_last)``                                                                                                      1   0.001 1      4.0       3.1     0.9    +5.408     leave (saving under 1.5 x copies, net under 15 uW)
g59   clk_est u_sequencer                       write_cut                                                                              ``(state == REQUEST || ((state == WRITE || state == WRITE_DRAIN) && !apb_running))``                                                 1   0.001 1      4.0       3.1     0.9    +5.342     leave (saving under 1.5 x copies, net under 15 uW)
g03   clk_smp u_sample_domain.u_polarity_reader hold_valid                                                                             ``(early_end | (pulse_taken & pulse_index == 4'd15) | (read_pop & mark_ok))``                                                        1   0.013 1      3.9       3.1     0.8    +4.900     leave (saving under 1.5 x copies, net under 15 uW)
g11   clk_smp u_sample_domain.u_aligner         final_pending                                                                          ``(final_pending | flush | take)``                                                                                                   1   0.209 1      3.2       3.1     0.1    +3.833 (D) leave (saving under 1.5 x copies, net under 15 uW)
g47   clk_est u_sequencer                       end_pending                                                                            ``((segment_complete | segment_failed) & ~discarding & ~drop_start | (segment_start & ~drop_start) | abort | (state == SEGMENT))``   1   0.419 1      2.3       3.1     -0.8   +5.188     leave (saving under 1.5 x copies, net under 15 uW)
g27   clk_est u_read_pipeline                   reading                                                                                ``(start | stop | read_issue)``                                                                                                      1   0.545 1      1.8       3.1     -1.3   +4.849 (D) leave (saving under 1.5 x copies, net under 15 uW)
g31   clk_est u_ref_aligner                     final_pending                                                                          ``(final_pending | flush | take)``                                                                                                   1   0.545 1      1.8       3.1     -1.3   +5.368 (D) leave (saving under 1.5 x copies, net under 15 uW)
===== ======= ================================= ====================================================================================== ==================================================================================================================================== === ===== ====== ========= ======= ====== ========== =============================================================================
