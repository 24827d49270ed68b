Sign-off runs
=============

Run s24: first full sign-off on the routed design
-------------------------------------------------

``signoff run signoff/fornacite_ce.toml`` ran every check in all three modes on run r24 (the layout of commit d32c168, recorded in the route record), with the sign-off configuration of commit 90103ef. It was the first full run, so nothing was listed yet for crossings or unread inputs. The verdict line:

.. code-block:: text

   SIGNOFF FAIL fornacite_ce (not signed off): 23 passed; failed: structure, crossings, slack, clocks,
   electrical, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, placement, antenna, equiv, grid, bench, parasitics, corners, coverage, routing, macros, lvs, exceptions, constrained, sdc, power, ir, rtl, drc, gatesim and goals. The misses, in the tool's words:

.. code-block:: text

   FAIL  structure    fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  crossings    fail unlisted/func: 1491 crossings with no [[crossing]] entry
                      fail unlisted/capture: 9003 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_seg_ram0.u_sram/A_DIN[13] 0.713 ns (at most 0.5952)
                      fail capacitance/func/slow_1p08V_125C: 10 pins over; worst place13536/X 356.7 fF (at most 300)
   FAIL  slack        fail hold/shift/fast_1p32V_m40C: -0.039613 ns (at least 0), u_apb_regs.win_start[3]_reg/Q
                      to u_sample_domain.u_segment_control.frame_win_start[3]_reg/D
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 163.93 ps (at most 150), u_sample_fifo.storage[236]_reg/CLK; 12 of 4956 pins over
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       error run: runs/signoff.csv has no row for fornacite_ce

Figures of the run: power 59.1 mW, setup slack +0.124 ns, hold slack -0.040 ns, 49,622 timed endpoints, wire length 2.73 m.

Causes and fixes
----------------

- The unread inputs are ``apb_penable`` (transfers are decoded in the setup phase), ``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``. The crossings are the synchronizers, the two FIFOs, the configuration copies, the CIR store B slot and the capture enables. Both are now listed in the sign-off configuration with their reasons, and ``--only crossings,structure`` passes on the same netlist.
- The slew and capacitance misses are nets that the router took round the SRAMs: a buffer placed south of the side stores reaches ``A_DIN[13]`` of segment bank 0 over 1.3 mm of wire, against 0.2 mm straight. The flow judged them on the setRC estimate and, on routed databases, on an extraction that was never read back into the timer. The flow now writes the extracted SPEF, scales it as sign-off does, and repairs such nets in an ECO stage on the routed database. Our extraction then gives the same slews as sign-off's (0.71 ns at ``A_DIN[13]``).
- The shift hold miss is a crossing that scan_clk times in shift mode. Functional repairs after the shift-mode hold repair shortened it, so a shift-mode ECO round now follows the functional one.
- The clock slew misses are three gate copies whose four flops spread over 60 um, 27 fF of wire on a ``sg13g2_slgcp_1``. Gate copies now span at most 30 um.

IR drop in s24 was fed over the whole TopMetal1 straps. With the feed points of the integration notes (``--only power,ir`` on the same layout) it is 0.107% on VDD (1.28 mV) and 0.098% on VSS, against 3%.

Run s24c: full sign-off on the closure run
------------------------------------------

``make signoff`` on a clean checkout of commit daf84e2 (run r24c, in the closure record) ran ``signoff run signoff/fornacite_ce.toml --record`` after the layout was rebuilt. The checkout had no lock to compare, so lock reads N/A there. The verdict line:

.. code-block:: text

   SIGNOFF OPEN fornacite_ce (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Every check that failed in s24 now passes. Some lines from the run:

.. code-block:: text

   PASS  slack        60 of 60 items passed
         setup/func/slow_1p08V_125C: 0.013674 ns, u_seg_ram2.u_sram/A_DOUT[27] to u_seg_ram2.rdata[27]_reg/D
         hold/func/fast_1p32V_m40C: 0.050365 ns, u_store_writer.store_data[15]_reg/Q to u_seg_ram2.u_sram/A_DIN[15]
         hold/shift/fast_1p32V_m40C: 0.050351 ns
   PASS  electrical   28 of 28 items passed
   PASS  clocks       27 of 27 items passed
         slew/func/typ_1p20V_25C: 104.46 ps (at most 150)
         port_skew/shift/slow_1p08V_125C/scan_clk: 0.3122 ns (at most 1.2)
   PASS  crossings    13 of 13 items passed
   PASS  structure    7 of 7 items passed
   PASS  ir           drop/VDD: 0.10692 % (at most 3), 1.28 mV; drop/VSS: 0.098083 %, 1.18 mV
   PASS  power        70.33 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  drc          ran 862 KLayout rules
   PASS  lvs          compared 150501 instances, 47460 nets and 198 ports
   PASS  coverage     lines 100 % (910 of 910), branches 99.754 % (406 of 407)
   OPEN  mutants      83.333 % (at least 85), 25 of 30 caught; control 19 of 20

The figures went to runs/signoff.csv: setup slack +0.014 ns, hold slack +0.050 ns, 51,151 timed endpoints, 38 exceptions, cell area 736,002 um², wire length 2.76 m, 70.3 mW.

Notes that the tool printed and that stand: the DRC deck does not check density, and does not look inside the kit's SRAMs; equivalence and the RTL comparison are made with scan_en and scan_mode at 0 and leave the scan outputs out, so the scan paths rest on the project's own scan shift check; the power figure has no glitch power; IR drop is static.

The project's own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - first-pass latency (``make check-first-pass``)
     - 30, 38 and 54 clk_smp cycles at 24, 32 and 48 taps against 40, 48 and 64
   * - unit benches, with the controllers' capture pulses (``make unit``)
     - 18 passed, 0 failed
   * - scan shift on the final netlist (``make check-scan-shift``)
     - failed in the run: the chain trace stopped at each chain's head gate, although the simulation shifted all eight chains with 0 errors. The trace was mended in commit 80f6ed9, and the check then passed on the same netlist: 8 chains of 115 to 726 flops, 0 errors.
   * - four-state reset on the final netlist (``make check-reset-x``)
     - passed: no control output unknown from 228 ns, 61 ns after the resets' release
   * - skew and insertion on the final database (``make clocks``)
     - passed: skew 0.266 ns (clk_smp) and 0.520 ns (clk_est), insertion at most 2.522 ns (clk_est, shift)
   * - floorplan and utilization (``make check-floorplan``)
     - 37 of 37 passed, start utilization 51.89% against 52%

Run s24d: the same target from a clean checkout of commit 6e57a16
-----------------------------------------------------------------

``make signoff`` ran again on a clean checkout of commit 6e57a16, whose flow files equal those of daf84e2 and whose scan shift check follows the chain head gates. At 8 threads the layout came out the same (the functional ECO round again found 25 pins over a limit and changed 62 cells and 124 nets), and the sign-off figures equal those of s24c line for line, with the same verdict:

.. code-block:: text

   SIGNOFF OPEN fornacite_ce (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Every own check passed this time, the scan shift check with 8 chains traced and 0 errors, and the target ended with exit 0.

Run s25c: full sign-off on the closure run with the lock present
-----------------------------------------------------------------

``make signoff`` on a clean checkout of commit 7e24f01, placed beside the lock so that lock and goals are compared, with empty build and home folders and 8 threads. It rebuilt the layout (run r25c, in the clock trees record) in 35 minutes and ended with exit 0 after 63 minutes. The verdict line:

.. code-block:: text

   SIGNOFF OPEN fornacite_ce (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
   levels, faults, record

Some lines from the run:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        bench_max_pass_cycles 2088 (at most 2200); die_area_um2 3.2667e+06 (at most 3.27e+06)
   PASS  slack        60 of 60 items passed
         setup/func/slow_1p08V_125C: 0.43849 ns, u_read_pipeline.capture_bank[0]_reg/Q to u_read_pipeline.out_weight[8]_reg/D
         recovery/capture/slow_1p08V_125C: 0.36364 ns, rst_est_n to u_seg_ram1.rdata[42]_reg/RESET_B
         hold/func/fast_1p32V_m40C: 0.053697 ns, u_store_writer.store_data[45]_reg/Q to u_seg_ram2.u_sram/A_DIN[45]
   PASS  electrical   28 of 28 items passed
         slew/func/slow_1p08V_125C: 0 pins over; worst u_side_ram0.u_sram/A_DIN[16] 0.5815 ns (at most 0.5952)
   PASS  clocks       27 of 27 items passed
         slew/func/typ_1p20V_25C: 105.89 ps (at most 150)
         port_skew/shift/slow_1p08V_125C/scan_clk: 0.28539 ns (at most 1.2)
   PASS  ir           drop/VDD: 0.07725 % (at most 3), 0.927 mV; drop/VSS: 0.090667 %, 1.09 mV
   PASS  power        58.46 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  placement    42,835 placed cells, cell area 694,462 um², utilisation 55.56%
   PASS  drc          ran 862 KLayout rules
   PASS  lvs          compared 148653 instances, 43099 nets and 198 ports
   PASS  coverage     lines 100 % (910 of 910), branches 99.754 % (406 of 407)
   OPEN  mutants      83.333 % (at least 85), 25 of 30 caught; control 19 of 20

The figures went to runs/signoff.csv: setup slack +0.364 ns (the capture-mode recovery above, the smallest of the setup-type checks), hold slack +0.054 ns, 51,160 timed endpoints, 38 exceptions, cell area 694,462 um², wire length 2.81 m, 58.46 mW. The notes on what the checks leave out are those of s24c.

The project's own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - first-pass latency (``make check-first-pass``)
     - 30, 38 and 54 clk_smp cycles at 24, 32 and 48 taps against 40, 48 and 64
   * - unit benches, with the controllers' hand-overs (``make unit``)
     - 10 and 8 passed, 0 failed
   * - scan shift on the final netlist (``make check-scan-shift``)
     - 8 chains of 115 to 726 flops, 0 errors
   * - four-state reset on the final netlist (``make check-reset-x``)
     - passed with clk_smp running (control outputs known from 228.1 ns, 61 ns after the release) and with clk_smp stopped through the reset and started 20 pclk periods after the release (known from 644.9 ns)
   * - skew and insertion at the tree stage, after global route and on the final database (``make clocks``)
     - passed: on the final database skew 0.289 ns (clk_smp) and 0.394 ns (clk_est), insertion at most 2.341 ns (clk_est, capture)
   * - floorplan and utilization (``make check-floorplan``)
     - 37 of 37 passed, start utilization 51.89% against 52%
