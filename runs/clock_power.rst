Release 2.0: clock network power
================================

Release 2.0 is the 1.1 design, with the root switches in the RTL, implemented afresh with its clock trees rebuilt for power. This record gives the baseline build of the merged design, the measurements that set the tree rules, the trials, and the before-and-after figures of the sign-off run.

Baseline build b27
------------------

Build b27 is the merged design (commit 8d9bfd3, with the scan balance fix of the same commit) built with the 1.1 tree settings: gate copies of at most four registers, ``sg13g2_buf_16`` at every level above the leaves, four children per branch node and the platform's wire capacitance in the estimates. It ran ``make gds`` at 8 threads in a copy of the working tree, and ``signoff run --only power`` on its final database.

.. list-table:: Clock network power of b27, workload run at typical (sign-off power check, ``scripts/clock_power.py``)
   :header-rows: 1

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - leaf buffers (level 1, ``sg13g2_buf_4``)
     - 537
     - 2.28
     - 1.81
     - 4.08
   * - tree buffers, level 2 (``sg13g2_buf_16``)
     - 509
     - 8.90
     - 2.84
     - 11.75
   * - tree buffers, levels 3 to 7 (``sg13g2_buf_16``)
     - 192
     - 3.38
     - 3.22
     - 6.60
   * - clock gates (copies)
     - 1,468
     - 4.03
     - 0.61
     - 4.64
   * - skew padding buffers
     - 88
     - 0.21
     - 0.15
     - 0.36
   * - port buffers, controllers, root switches and multiplexers, repeaters
     - 34
     - 0.04
     - 0.04
     - 0.08
   * - clock network
     -
     - 18.83
     - 8.68
     - 27.51
   * - block
     -
     -
     -
     - 58.72

The tree buffers take 22.4 mW, and 509 ``sg13g2_buf_16`` one level above the leaves take half of it, at about 23 uW each, of which 17.5 uW is internal. They drive four children each. Internal power dominates every buffer level, so the number and size of the buffers matter more than their wires.

Clock gates on the workload run
-------------------------------

``scripts/gate_activity.sh`` runs the top testbench's workload run on the RTL in Verilator and counts, for each of the 35 clock gates, the rising edges of its clock and the pulses that it passes, from the release of the resets to the end of the run (58,707 clk_smp and 56,439 clk_est edges). The registers behind each gate come from the synthesized netlist.

.. list-table:: Enabled share of the gates that clock registers (b27 netlist)
   :header-rows: 1

   * - Gate
     - Domain
     - Registers
     - Enabled share
   * - ``u_ref_correlator.u_accumulator_gate``
     - clk_est
     - 925
     - 55.0%
   * - ``u_sample_domain.u_rt_correlator.u_accumulator_gate``
     - clk_smp
     - 925
     - 21.1%
   * - ``u_sample_fifo.g_entry[0..7].u_entry_gate`` (8 gates)
     - clk_smp
     - 85 each
     - 2.6%
   * - ``u_polarity_fifo.g_entry[0..15].u_entry_gate`` (16 gates)
     - clk_est
     - 17 each
     - 0.09%
   * - ``u_sample_domain.u_segment_control.u_config_gate``
     - clk_smp
     - 26
     - 0.01%

Weighted by registers, the gated registers of clk_smp are enabled 13% of the time and those of clk_est 43%. The gates are copied at the leaves, and each copy's own clock pin toggles on every edge, so the 1,468 copies cost 4.6 mW whatever their enables do.

Wire capacitance
----------------

``scripts/wire_capacitance.tcl`` takes every net of the final database longer than 200 um with at least 90% of its length on one layer, subtracts its pin capacitance from its slow-corner extraction, and divides by its length.

.. list-table:: Wire capacitance in fF/um, b27 final database, slow corner
   :header-rows: 1

   * - Layer
     - Nets
     - Extraction (mean by length)
     - Platform estimate
     - 2.0 estimate
   * - Metal2
     - 24
     - 0.126
     - 0.169
     - 0.137
   * - Metal3
     - 221
     - 0.188
     - 0.183
     - 0.181
   * - Metal4
     - 61
     - 0.149
     - 0.166
     - 0.167
   * - Metal5
     - 322
     - 0.204
     - 0.086
     - 0.198

The 2.0 estimates came from r25c's extraction of the same kind of nets, scaled by 1.12 for the slow corner, and lie within 3% of b27's on Metal3 and Metal5, where most clock wire runs. Metal5 is the layer that the platform's figure gets wrong by more than half. On b27's clock nets the estimate at global route, with the 2.0 figures, is 0.88 times the final extraction in total capacitance and 0.77 times in wire capacitance, because the global routes are longer than the detailed ones.

The rule
--------

From these figures the trees of 2.0 follow these rules (specification, "Clock trees"):

- Branch nodes drive up to eight children, the fanout limit, which cuts the buffers above the leaves to about a quarter.
- A tree buffer above the leaves takes the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` whose slowest transition at its loads stays within 150 ps at the slow corner. Clock nets above 150 fF keep ``sg13g2_buf_16``, since the extraction adds more to long trunks than the estimate and a small driver would turn that into skew.
- Leaf buffers stay ``sg13g2_buf_4``, as fast as the gate copies beside them, so that the level above them needs no padding by kind.
- Gate copies drive at most six registers within 30 um. The 30 um span binds before the count, so the copies barely change (1,455 against 1,441).
- No gate is raised above a subtree. The correlator gates would gain most (925 registers each), but the trees met the power targets without it, and a raised gate costs insertion that clk_est does not have.

Trials
------

Each trial started from b27's placed database and ran the tree stage, the shift-mode balance and hold stages and global route at 4 threads, side by side. Power is ``scripts/clock_power_estimate.tcl``: every clock network cell at full clock activity, typical corner, scaled by the enabled share of the gates above it. On b27's final database it gives 26.08 mW against the sign-off figure of 27.51 mW. The tree buffers agree within 0.1 mW (22.44 against 22.43), and the gates read 3.2 mW against 4.6 mW, because their latches see every clock edge while the estimate scales them by their own share.

.. list-table:: Trials at the tree stage and at global route (slow corner; skew clk_smp / clk_est; insertion worst of the three modes)
   :header-rows: 1

   * - Trial
     - Change
     - Buffers above the leaves (buf_2 / 4 / 8 / 16)
     - Padding buffers
     - Skew at the tree stage (ns)
     - Skew at global route (ns)
     - Insertion at global route (ns)
     - Clock network estimate at global route (mW)
   * - b27
     - 1.1 tree settings
     - 0 / 0 / 0 / 701
     - 88
     - not run
     - 0.191 / 0.272
     - 2.516
     - 27.70
   * - t5
     - fanout 8, copies of six, each buffer sized, calibrated estimates
     - 27 / 209 / 64 / 23
     - 265
     - 0.187 / 0.194
     - 0.207 / 0.209
     - 2.780
     - 15.43
   * - t6
     - as t5, one size per level and domain
     - 3 / 0 / 287 / 33
     - 511
     - 0.197 / 0.191
     - 0.210 / 0.203
     - 2.703
     - 17.65

Four earlier trials were discarded for two faults of the sizing script, each found by reading the tree stage's log and paths. ``set_layer_rc`` given only a capacitance set the layer's resistance to zero (trials t1 and t2, warning EST-0010), so the script now passes the platform's resistance with it. ``replace_cell`` leaves the resized nets without parasitics until the next estimate, so the sizing saw pin loads alone and put ``sg13g2_buf_2`` on trunks of 418 fF (t3 and t4, 489 and 648 padding buffers); each level is now tried one size at a time with one estimate per try.

Trial t5 was kept: it has the lowest power, and its skew and insertion are within the tree-stage aims of 0.30 ns and 2.80 ns. At global route its setup slack is +0.147 ns (clk_est) against +0.096 ns for b27, and its hold slack at the fast corner is at least +0.100 ns.

Two faults found on the way to the final database
-------------------------------------------------

Run c27 (``make signoff`` on a clean checkout of 76d6a4c) was stopped in its ECO rounds. The functional round's fanout repair had found ``clk_est_tree_level5_0`` driving 11 loads, eight tree children and three antenna diodes from the router's repair, and had put five of them under a new buffer. That stage put 0.9 ns of skew between the reset synchronizer of clk_est and the side RAM read registers, and ``rst_est_n``'s recovery checks missed by 0.424 ns. The fanout limit leaves diodes out, and the repair now does too (8bea2e7). A node with eight children was bound to meet this, where the 1.1 trees had four.

Trial e28 reran the ECO rounds on c27's routed database with that fix at 4 threads. Its clocks passed and its power was 46.66 mW, but sign-off's slack check failed on one item: the capture-mode bound of 8.0 ns on ``rst_est_n`` into the recovery checks missed by 0.764 ns on 15 endpoints. In capture mode the reset pins reach the registers past the bypassed synchronizers, through a distribution that placement repair built from ``sg13g2_buf_1`` driving up to 254 fF, and no ECO round ran under the capture constraints. A capture round now runs between the shift round and the last functional round, with setup repair by sizing only. On e28's database it resized three buffers, and the bound went from -0.764 to +0.246 ns (150b22e).

The GDS of two runs with equal DEF and netlist differed in bytes in release 1.1. KLayout writes the time of writing into the GDS header and into each structure by default. On e28's final DEF, two streams with the default options differed in 698 bytes, all in those time fields. The stream script now writes no timestamps, and two streams of that DEF were equal byte for byte. The GDS of 2.0 therefore repeats whenever the DEF does.

Run c29
-------

Run c29 is ``make signoff`` on a clean checkout of 150b22e beside the lock, with empty build and home folders and THREADS=8, in 75 minutes. Its tree stage and global route repeat trial t5 figure for figure. Sign-off s29c ends ``SIGNOFF OPEN`` with 28 checks passed and mutants open, and the release run s29r, started after s29c had ended, ends ``SIGNOFF FAIL`` on mutants alone (runs/c29_signoff.txt). Every own check passed.

.. list-table:: Release 1.1, baseline b27 and release 2.0 (power at typical on the workload run; timing at slow, holds at fast; skew clk_smp / clk_est)
   :header-rows: 1

   * - Figure
     - 1.1 (s26e, e26c)
     - b27
     - 2.0 (c29, s29c)
   * - block power (mW)
     - 58.49
     - 58.72
     - 46.66
   * - clock network (mW)
     - 27.27
     - 27.51
     - 15.47
   * - leaf buffers (``sg13g2_buf_4``)
     - not split in the record
     - 537, 4.08 mW
     - 537, 4.05 mW
   * - tree buffers, level 2
     - not split
     - 509 ``buf_16``, 11.75 mW
     - 262 (13 ``buf_2``, 195 ``buf_4``, 45 ``buf_8``, 9 ``buf_16``), 4.41 mW
   * - tree buffers, levels 3 and up
     - not split
     - 192 ``buf_16`` in five levels, 6.60 mW
     - 61 (14 ``buf_2``, 14 ``buf_4``, 19 ``buf_8``, 14 ``buf_16``) in three levels, 1.46 mW
   * - clock gates
     - 1,417, 4.50 mW
     - 1,468, 4.64 mW
     - 1,482, 4.58 mW
   * - skew padding buffers
     - 138, 0.52 mW (r25c)
     - 88, 0.36 mW
     - 265, 0.90 mW
   * - port buffers, controllers, root switches, repeaters
     - 0.11 mW (r25c)
     - 0.08 mW
     - 0.08 mW
   * - skew, final (ns)
     - 0.289 / 0.394
     - 0.238 / 0.426
     - 0.203 / 0.223
   * - skew drift, global route to final (ns)
     - +0.087 / +0.188 (r25c)
     - +0.047 / +0.154
     - -0.004 / +0.014
   * - insertion, worst mode, final (ns)
     - 2.626
     - 2.717
     - 2.518
   * - hold cells (``sg13g2_dlygate4sd3_1``: generic / SRAM inputs)
     - not counted
     - 89 / 383
     - 118 / 300
   * - worst setup (ns)
     - +0.308, capture-mode bound on ``rst_est_n``
     - +0.333 (flow's final report, func)
     - +0.246, capture-mode bound on ``rst_est_n``; +0.452 in func mode
   * - worst hold (ns)
     - +0.054
     - +0.050 (flow's final report)
     - +0.047
   * - clock slew at typical (ps)
     - 108
     - not run
     - 135
   * - placed cells, final
     - 42,872
     - 42,877
     - 42,657

The figures of 1.1 come from runs/eco1.rst and runs/clock_trees.rst, and its clock network was not split by part there beyond gates, padding and the rest. b27 was signed off for power alone. Its skew, insertion and drift come from the clock report on its final database, and its timing from the flow's final report.

The clock network fell by 12.0 mW against b27. The tree buffers above the leaves gave 12.5 mW of it, since they are now 323 against 701 and mostly ``sg13g2_buf_4``, and the padding took 0.5 mW back. The gate copies are unchanged in number and power and are now the largest part, with the leaf buffers second. The padding grew from 88 to 265 buffers (0.9 mW), because buffers of different sizes on one level arrive less evenly.

The estimate on c29's final database (``make clock-power``) gives 14.05 mW for the clock network against the sign-off figure of 15.47 mW. At the tree stage it gave 14.92 mW and at global route 15.43 mW.

Wire capacitance on c29's final database, the estimates' setting beside it (``make wire-capacitance``, fF/um, slow corner): Metal2 0.133 against 0.137, Metal3 0.189 against 0.181, Metal4 0.148 against 0.167, Metal5 0.198 against 0.198. The clock nets' capacitance at global route is 1.14 times their extraction (57.19 against 49.98 pF), so the estimates err on the slow side, and skew moved by at most 0.014 ns from global route to the final database.

What was not run: no gate was raised above a subtree, no second calibrated build was made with the wire capacitance of c29, and the clock slew limit was not tightened again after the gate copies grew to six registers.
