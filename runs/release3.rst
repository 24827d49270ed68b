Release 3.0: planned reset network (trial t31, run c31)
=======================================================

Release 3.0 is release 2.1's RTL and bench merged into the mainline, with a kit-cell synchronizer bypass, implemented afresh with the reset nets built as trees at the tree stage and timing repair under each mode before routing. Two builds made the figures below:

- Trial t31, in the working checkout with THREADS=8: to global route at commit c64bfbe, then routed to GDS with the reset path report of commit 811622b. Its routed database showed the fault of the next section, which commit 471e943 mends.
- Run c31, the release run: ``make signoff`` on a clean checkout of commit 471e943 beside the lock, with empty build and home folders and THREADS=8. It built the layout from synthesis to GDS, ran the sign-off command with ``--record`` (s31c, ``SIGNOFF PASS``, 29 passed), then the release run (s31r, ``SIGNOFF PASS``, 30 passed) beside the own checks, which all passed. It exited 0 after 75 minutes 47 seconds. The check lines are in runs/c31_signoff.txt and excerpts of the flow's reports in runs/c31_reports.txt.

Up to global route, c31 repeated t31: the same reset buffers by net and size, the same slack table at global route and the same skew and insertion table. Figures marked t31 come from the trial, all others from c31.

Reset nets named like their buffers
-----------------------------------

In t31 each reset tree buffer's output net carried the buffer's own name (``reset_u_rst_est_level1_120`` for both). A SPEF reader takes a node ``NAME:N`` of such a net for pin ``N`` of the instance ``NAME``: every routed round and the final session of t31 logged over a thousand ``STA-1652`` warnings (pin not found, the message limit reached), and timed the reset nets with part of their wire. A preview sign-off run on t31's final database (-j 6) failed the parasitics check (840 of 43,130 loaded nets with no or partial parasitics, all reset tree nets) and could not run rtl, structure, crossings, equiv, gatesim, power and ir, because Yosys stopped on the double name in the final netlist. Its other checks passed, among them drc, lvs, antenna and mutants; its slack check passed too, on those partial parasitics.

Commit 471e943 names each reset tree net ``NAME_net``, and any SPEF read of the flow or of its reports now fails on a node or pin not found (``read_parasitics_file``). The new read fails on t31's final SPEF and passes on c30's. With full parasitics, func recovery on the final database reads +5.103 ns in c31 against +5.841 ns in t31.

Bypass and crossings
--------------------

The nine bypass multiplexers are ``sg13g2_a22oi_1`` with an inverter on ``scan_mode`` and one at the output, and the six ANDs of two pins are ``sg13g2_and2_1`` cells. The test-exit hold check now fails on a reset net that is not held while ``scan_mode`` falls. It fails on run c30's 2.0 and 2.1 final netlists::

    FAIL clk_est scan_mode falling: reset net est_rst_n not held low (2199 flops)
    FAIL clk_est scan_mode falling: 348 gate latch enables not held at 0, first u_ref_correlator.u_accumulator_gate.u_cell
    EXIT HOLD FAIL

and passes on the 3.0 synthesized netlist and on c31's final netlist (2,676 of 2,676 clk_est flops, 565 gate latches and 10 SRAMs held at the falling edge). The sign-off crossings search passes on c31's placed database before the tree stage (``build/flow/reports/crossings_placed.log``) and on its final database (s31c), 14 of 14 both times. On the synthesized netlist alone the command needs a database, and read from the floorplan database it finds two unlisted root-switch crossings in shift mode, which it does not search once the chains exist.

The sign-off mutant draw on the merged RTL put one mutant inside ``fce_reset_mux`` (``scan_mode`` stuck at 0 at the select inverter), which changes no output because the second stage is cleared whenever the reset input is low, and which the command's proof cannot set aside since it cuts kit cells out. With 25 of 30 the bar was missed. The module is now kept out of the draw with that reason (``[[mutants.keep]]``), and the draw gives 26 of 30 and 19 of 20 in control, so the pending mutants row was removed.

Reset buffers
-------------

Run c30's 2.1 final netlist holds 822 buffers on the twelve reset nets (runs/c30_reset_buffers.txt, from ``scripts/reset_buffers.py``), 765 of them ``sg13g2_buf_1``, up to eight cells deep. The tree stage of c31 removed the 807 repair buffers that placement repair had put on those nets and built 873 tree buffers (reset_trees.rpt in runs/c31_reports.txt). The same script on c31's final netlist counts 876, the three input buffers of the reset ports included, at most four cells deep (``make reset-buffers``):

.. list-table::
   :header-rows: 1

   * - Cell
     - 2.1, c30 final netlist
     - 3.0, c31 tree stage
     - 3.0, c31 final netlist
   * - sg13g2_buf_1
     - 765
     - 0
     - 0
   * - sg13g2_buf_2
     - 31
     - 760
     - 761
   * - sg13g2_buf_4
     - 7
     - 13
     - 13
   * - sg13g2_buf_8
     - 17
     - 90
     - 92
   * - sg13g2_buf_16
     - 1
     - 10
     - 10
   * - sg13g2_dlygate4sd3_1
     - 1
     - 0
     - 0
   * - total
     - 822
     - 873
     - 876

By net (final netlists, 2.1 / 3.0): ``rst_smp_n`` 1 / 9, ``rst_est_n`` 3 / 7, ``presetn`` 1 / 7, ``smp_rst_n`` 9 / 18, ``smp_est_rst_n`` 340 / 311, ``smp_pclk_rst_n`` 0 / 0, ``est_rst_n`` 376 / 406, ``est_smp_rst_n`` 75 / 89, ``est_pclk_rst_n`` 1 / 4, ``pclk_rst_n`` 15 / 19, ``pclk_est_rst_n`` 1 / 6, ``pclk_smp_rst_n`` 0 / 0. The leaves are split further where eight loads would span more than 100 um, so ``est_rst_n`` has 354 leaves against the 276 of the plan's estimate. The six level-3 ``sg13g2_buf_16`` of ``est_rst_n`` drive their children at up to 0.575 ns of slew at the slow corner, above the sizing aim of 0.30 ns and within the Liberty limit (sign-off's electrical check passed).

Changes to the reset distribution after the tree stage (``scripts/reset_changes.sh``, runs/c30_reset_changes.txt and runs/c31_reset_changes.txt; the rounds' own count in each ``*_reset_changes.rpt``):

.. list-table::
   :header-rows: 1

   * - Step
     - 2.0 / 2.1 (c30)
     - 3.0 (c31)
   * - global route to routing
     - not listed (no count then)
     - 0
   * - func round
     - 0
     - 0
   * - shift round
     - 0
     - 0
   * - capture round
     - 3 resized, ``est_rst_n`` buffers ``sg13g2_buf_1`` to ``sg13g2_buf_2``, which gave the capture bound its +0.246 ns
     - 0
   * - last func round
     - 0
     - 0
   * - 2.1's ECO and its rounds
     - 2 removed and 4 added (``sg13g2_buf_4``), on ``pclk_rst_n`` and ``est_rst_n``
     - 

Reset paths
-----------

Worst slack into the reset pins at the end of each distribution (``make reset-paths``; slow corner for recovery and the 8.0 ns capture bound, fast corner for removal; placement estimates up to the mode repair, global-route estimates at global route, the flow's extraction with each corner's wire capacitance on the final database):

.. list-table::
   :header-rows: 1

   * - Check
     - 2.1 (c30, e28)
     - 3.0 tree stage
     - after mode repair
     - global route
     - final
     - sign-off, s31c
   * - capture, 8.0 ns bound
     - +0.246 ns after the capture round, -0.764 ns without it
     - 
     - +4.883 ns
     - +4.883 ns
     - +5.111 ns
     - +5.111 ns
   * - func recovery
     - +1.134 ns
     - +5.242 ns
     - +5.104 ns
     - +4.944 ns
     - +5.103 ns
     - +5.103 ns
   * - func removal, fast
     - +0.308 ns
     - +0.221 ns
     - +0.228 ns
     - +0.234 ns
     - +0.221 ns
     - +0.221 ns
   * - shift recovery
     - +20.718 ns
     - 
     - +25.405 ns
     - +25.438 ns
     - +25.646 ns
     - +25.563 ns
   * - shift removal, fast
     - +0.118 ns
     - 
     - +0.310 ns
     - +0.196 ns
     - +0.126 ns
     - +0.153 ns

The 2.1 column is sign-off's on the final database (e30c), except the capture bound without its round (trial e28). The tree stage and mode repair columns are the flow's own reports in c31 (``resets_reset_paths.rpt`` and ``MODE_reset_paths.rpt``), the same figures as t31's; sign-off's column is s31c's slack check, with its 5% derates. The worst shift removal is the port ``rst_smp_n`` into its own synchronizer's stages, against scan_clk; the delay it would need goes on the port leg in front of the bypass, and none was needed. The per-reset tables are in runs/c31_reports.txt. The bar of +1.0 ns for the bounds and recovery and of 0 ns for removal holds at global route and on the final database in every mode.

At global route the shift session of ``scripts/reset_report.tcl`` did not finish within 10 minutes, twice, once with one thread. A stack sample of a third attempt showed it inside OpenSTA's filtered arrival search (``Search::findFilteredArrivals``), which each ``find_timing_paths -through`` on a reset net starts. The report now names each distribution's end pins with ``-to`` in place of the net, which needs no filtered search: on the same database the shift session took 10 seconds and gave +25.438 ns of recovery and +0.196 ns of removal at the fast corner (worst ``rst_est_n``), and the func and capture sessions gave the figures of the table unchanged. A port's row now covers its own synchronizers' stages; the paths that the bypass opens from a port into a domain stand in that synchronizer's row, with the port as startpoint. ``make reset-paths`` joined the own checks of ``make signoff``.

The check is seen to fail on a bad input (``make reset-paths-demo``): with every one of the 873 tree buffers swapped to ``sg13g2_buf_1`` on t31's globally routed database, capture reads -0.022 ns on ``u_rst_est`` (started at ``rst_est_n``) against the target of +1.0 ns, and func recovery +1.814 ns::

    FAIL u_rst_est recovery slow -0.022 ns against 1.000
    RESET PATHS FAIL

No delay was needed on the port legs for removal.

Clock trees
-----------

In the first t31 attempt the tree sizing took ``sg13g2_buf_2`` for most branch buffers. Printed inside the sizing, a ``sg13g2_buf_2`` driving 91 fF read 0.063 ns of slew, the figure of the ``sg13g2_buf_16`` that it replaced, while a new session on the saved database read 0.299 ns. clk_est gained a sixth level, and its insertion rose to 3.195 ns in capture mode at the tree stage, against 3.0 ns. Invalidating the delays after each estimate did not change it. The sizing, skew padding and repair now run in a session of their own (flow/tree_sizing.tcl). The cause inside the building session was not found. With the present scripts it does not come back: one scratch session on t31's placed database that ran the controllers, the reset trees and the clock trees, as the first attempt's session did, and then swapped three clk_est level-3 buffers from ``sg13g2_buf_16`` to ``sg13g2_buf_2``, read 1.448, 1.207 and 0.684 ns at their loads after the next estimate (0.238, 0.193 and 0.109 ns before), the same as a new session on the saved database. So did sessions that timed the ideal clocks first or ran ``repair_clock_nets`` before the swap. The sizing keeps its own session. It takes ``sg13g2_buf_16`` for 147 tree buffers, against 23 in 2.0, so the clock network's power is measured again on the final database.

.. list-table::
   :header-rows: 1

   * - Mode, domain
     - Skew, tree stage / global route / final (ns)
     - Insertion, tree stage / global route / final (ns)
   * - func clk_smp
     - 0.193 / 0.215 / 0.217
     - 2.145 / 2.218 / 2.058
   * - func clk_est
     - 0.227 / 0.277 / 0.312
     - 2.451 / 2.533 / 2.343
   * - shift clk_smp
     - 0.193 / 0.215 / 0.217
     - 2.576 / 2.670 / 2.494
   * - shift clk_est
     - 0.227 / 0.277 / 0.312
     - 2.628 / 2.736 / 2.496
   * - capture clk_smp
     - 0.193 / 0.215 / 0.217
     - 2.585 / 2.676 / 2.514
   * - capture clk_est
     - 0.227 / 0.277 / 0.312
     - 2.842 / 2.973 / 2.729

(c31 ``make clocks``: slow corner, the final database with extracted parasitics and wire capacitance 12% up.) Skew and insertion meet 0.6 and 3.0 ns at every stage. The skew drift from global route to the final database is +0.002 ns for clk_smp and +0.035 ns for clk_est, within 0.08 ns. The tree stage meets its skew aim of 0.30 ns and misses its insertion aim of 2.80 ns by 0.042 ns (clk_est in capture mode); global route then comes 0.027 ns under the limit, and the final database 0.271 ns under it. Sign-off's clock check reads 135.79 ps of clock slew at typical against 150 ps and 0.198 ns of port skew.

Clock power with the larger tree buffers (c31 ``make clock-power``, the sign-off figure by part from s31c's instance table): clock network 17.65 mW against 15.43 mW in 2.1 and the limit of 20.0 mW, of which the tree buffers sized ``sg13g2_buf_16`` take 4.91 mW (147 cells) and level 1's ``sg13g2_buf_4`` 4.00 mW (518 cells); the block 48.85 mW against 46.61 mW and the goal of 52.0 mW.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - 2.1 (c30, e30c)
     - 3.0 (c31, s31c)
   * - Reset paths at global route, slow corner: capture bound / func recovery / shift recovery
     - -0.764 ns (e28, without the capture round) / not reported / not reported
     - +4.883 / +4.944 / +25.438 ns
   * - The same on the final database, sign-off
     - +0.246 / +1.134 / +20.718 ns
     - +5.111 / +5.103 / +25.563 ns
   * - Reset removal, fast corner, func / shift: global route and final (flow), final (sign-off)
     - final (sign-off): +0.308 / +0.118 ns
     - +0.234, +0.221, +0.221 / +0.196, +0.126, +0.153 ns
   * - Reset pulse at the falling edge of ``scan_mode``, final netlist
     - ``est_rst_n`` (2,199 or 2,202 flops)
     - none (``make check-exit-hold``)
   * - Reset buffers, final netlist (scripts/reset_buffers.py)
     - 822, 765 of them ``sg13g2_buf_1``, up to 8 deep
     - 876, none ``sg13g2_buf_1``, up to 4 deep
   * - Reset distribution changes in the routed rounds
     - 3 resized (capture round), 2 removed and 4 added by the ECO
     - 0
   * - Setup, worst of every mode and corner
     - +0.246 ns, the capture bound on ``rst_est_n``
     - +0.198 ns, ``sts_valid`` to ``sts_ready_reg/D`` in capture mode, not a reset path
   * - Hold, worst
     - +0.049 ns (capture, fast)
     - +0.052 ns (shift, fast, ``u_seg_ram2`` ``A_DIN[26]``)
   * - Skew clk_smp / clk_est, final
     - 0.203 / 0.223 ns
     - 0.217 / 0.312 ns
   * - Insertion, largest, final
     - 2.518 ns
     - 2.729 ns
   * - Block power at typical / clock network
     - 46.61 / 15.43 mW
     - 48.85 / 17.65 mW
   * - Placed cells
     - 42,589
     - 43,043
   * - Die
     - 3,268,881 um² (2,206.08 x 1,481.76 um)
     - 3,267,459 um² (2,205.12 x 1,481.76 um)
   * - Scan chains
     - 8, 98 to 726 flops
     - 8, 98 to 726 flops, 0 errors in the shift check
   * - Refinement pass / first-pass latency
     - 2,088 cycles / 30 of 40
     - 2,088 cycles / 30 of 40
   * - Mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - ``make signoff``
     - exits 1 (2.0's release run)
     - exits 0, ``SIGNOFF PASS`` in s31c and s31r

Cells: 2.1's 42,589 plus the 873 tree buffers less the 807 repair buffers removed gives 42,655. The other 388 come from the fresh build: against c30's final netlist, c31's has 209 more buffers (66 of them the reset trees' net gain), 82 more antenna diodes, 14 more delay cells, 169 more NAND and 90 more inverters, and fewer AND, AOI and OAI cells. Synthesis of the merged RTL gave 33,356 cells (2.1's ECO netlist, 33,366). The run does not split the remainder further.

The die is 0.96 um narrower than 2.0's, because the outline follows the synthesized area at the locked 52% starting utilization (51.91% reached). The keep-out moved with the centre of the south edge to x = 1,027.56 to 1,177.56 um.

Sign-off, c31
-------------

Both runs passed every check that applies: s31c 29 passed and s31r 30 passed (record compared: 16 of 16). Figures of s31c: setup +0.198 ns, hold +0.052 ns, recovery +5.103 ns and removal +0.153 ns; 43,043 placed cells; die 3,267,459 um²; power 48.85 mW at typical on the workload, clock network 17.65 mW; IR drop 0.0995% (1.19 mV); 0 DRC violations; LVS clean; mutants 26 of 30 and 19 of 20 in control; refinement pass 2,088 cycles. The own checks of the same ``make signoff`` on the final netlist and database: first-pass latency (30 of 40 at 24 taps), unit benches, scan shift (8 chains, 0 errors), four-state reset with clk_smp running and stopped, test-exit hold (every flop, gate latch and SRAM held in the three roots at the falling edge of ``scan_mode``), skew and insertion, floorplan (37 of 37), views with read-back (269 port arcs within 0.020 ns of flat timing at each corner), SRAM paths (worst read +0.624 ns, ``u_seg_ram2``), clock power, wire capacitance, reset paths at global route and final in the three modes, reset buffers and the reset tree picture.

Pictures
--------

runs/layout_c31.png (``make pictures``, ``scripts/layout_picture.py``), runs/clock_trees_c31.png (``scripts/clock_tree_picture.py``) and runs/reset_trees_c31.png (``make reset-picture``, ``scripts/reset_tree_picture.py``) come from c31's final DEF. The reset tree picture draws each reset's nets in its own colour, with tree buffers marked by size and the synchronizer flops as diamonds.

Not done
--------

- The cause of the stale slews in the first t31 attempt's sizing session was not found (section Clock trees).
- The tree stage misses its insertion aim by 0.042 ns; the limit holds at every stage.
- No chip-level run.

