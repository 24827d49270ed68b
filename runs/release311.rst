Releases 3.1.1 and 3.1.2: read data clock and skew drift (runs c37 to c39)
==========================================================================

Release 3.1.1 is release 3.1 with two flow changes aimed at targets that 3.1 missed. The RTL, the testbench, the constraints and every limit are unchanged. The controllers stage puts the APB root switch and the pclk multiplexer at the median of the pclk sinks (second attempt on the ``apb_prdata`` clock-to-output), and the first func ECO round on the routed database removes skew padding that extraction shows to be too long (third attempt on the skew drift). Two builds made the figures below:

- Trial t34, in a checkout of the mainline with the APB root change only, from c32's placed database to GDS at THREADS=4 (flow reports only).
- Run c37: ``make signoff`` on a clean checkout of commit 6ad70c2 (APB root and clock trim) beside the lock, with empty build and home folders and THREADS=8. Its recorded sign-off run s37c ended ``SIGNOFF PASS`` (29 passed), and ``make clocks`` failed on clk_smp's drift. It was stopped during the release run and the other own checks, once the cause below was found.
- Trial t38: c37's database before the tree stage, taken to global route at THREADS=4 in a checkout with the raised gate placement below.
- Run c38, the release run of 3.1.1: ``make signoff`` on a clean checkout of commit 9b44a2d beside the lock, with empty build and home folders and THREADS=8.
- Run c39, the release run of 3.1.2: the same on commit 47890e4, which adds the read data scan buffer below.

Figures marked c32 come from release 3.1's run, t34, c37 and t38 from those builds, all others from c38.

Skew drift in 3.1
-----------------

In c32 clk_est's skew grew from 0.205 ns at global route to 0.318 ns on the final database, against the 0.08 ns of drift that the specification's skew budget allows for. We dumped every sink's late arrival at the slow corner twice from c32's databases, once from the global-route estimate and once from the final extraction. Every sink is earlier at the end, and by different amounts:

.. list-table::
   :header-rows: 1

   * - Domain
     - Median change
     - Range
     - Least change
   * - clk_est
     - -0.265 ns
     - -0.316 to -0.126 ns
     - segment stores 2 and 3, SRAM clock pins (-0.137 / -0.127 ns)
   * - clk_smp
     - -0.227 ns
     - -0.275 to -0.069 ns
     - sample FIFO storage (-0.118 ns)

The sequencer and the detector drop most (-0.31 ns). Setting Metal4 and Metal5 to the extraction rules' resistance (0.44 ohm/um) in the estimate moved the global-route arrivals by about 0.05 ns and left the spread as it was (0.169 ns for clk_est), so resistance is not the cause. Capacitance is. Summed over clk_est's nets the estimate gives 20.08 pF of wire and the extraction 16.06 pF, but net by net the ratio runs from long trunks that the estimate overstates to short and raised-gate nets that it understates by up to 1.28 times. The SRAM branch is the worst case. ``clk_est_tree_level2_0`` (``sg13g2_buf_16``) drives 1,401.8 um of net along the SRAM channel to the two ``sg13g2_buf_4`` that feed segment stores 2 and 3, extracted at 364.5 fF against an estimate of 287.8 fF (1.267 times). Its padding buffer ``clk_est_tree_level2_0_pad52`` (``sg13g2_buf_2``, 0.224 ns estimated, 0.256 ns extracted) was chosen on the estimate, so these two clock pins end as the domain's latest (2.224 ns against 2.178 ns for the next sink). Without the two pins clk_est's final skew would be 0.272 ns, a drift of 0.067 ns.

Clock trim
----------

The padding cannot be set on extracted wires before routing, so the first func ECO round trims it on the routed database (flow/eco.tcl, section CLOCK TRIM). For each fast domain it reads every sink's late arrival with the extracted parasitics, takes the earliest, and sets an aim 0.27 ns after it (``clock_trim_skew``: the trees' 0.19 ns at global route and the 0.08 ns that routing may add). From the latest sink down, a sink above the aim loses the padding buffer nearest above it, provided every sink below that buffer stays at or after the earliest. The buffer's loads move to its input net, whose wires are destroyed and routed again with the round's other changes. The round's setup, hold and electrical repairs follow as before. On c32's routed database the trim removed ``clk_est_tree_level2_0_pad52`` (0.228 ns, the two SRAM clock pins) and ``u_polarity_fifo.g_entry[13].u_entry_gate.u_cell_pad456`` (0.163 ns, 17 sinks), and nothing in clk_smp. That trial was stopped before its final database.

``make clocks`` now checks the stage aims from its three reports (``scripts/check_clock_stages.py``): skew at most 0.30 ns and insertion at most 2.80 ns at the tree stage, insertion at most 2.92 ns at global route, and a drift from global route to final of at most 0.08 ns, per mode and domain. An unparsed line or a missing row fails it. On c32's reports it fails on clk_est's +0.113 ns drift in all three modes. ``make clocks-demo`` feeds it a final report without the func clk_est row and one with every final skew 0.5 ns higher, and passes only when both fail.

Configuration gate in c37
-------------------------

In c37 the trim brought clk_est's drift to +0.043 ns (0.199 to 0.242 ns), but clk_smp's skew grew from 0.177 ns at global route to 0.322 ns on the final database, a drift of +0.145 ns in all three modes. Per sink, the domain's median came 0.159 ns earlier at the end, and 26 registers of segment control (``frame_thr_scale``, ``frame_win_start``, ``frame_pass_limit``) only 0.033 ns earlier. They sit behind the raised configuration gate, whose branch has no padding buffer, so the trim had nothing to remove there. The flow's clock path to ``frame_thr_scale[9]_reg`` on c37's final database, slow corner:

::

     Fanout   Cap    Slew   Delay    Time
          2  0.113  0.068   0.248   1.289 ^ clk_smp_tree_level4_1/X (sg13g2_buf_16)
          1  0.088  0.561   0.533   1.822 ^ u_sample_domain.u_segment_control.u_config_gate.u_cell/GCLK (sg13g2_slgcp_1)
          7  0.165  0.104   0.327   2.149 ^ clk_smp_raised8_tree_level2_0/X (sg13g2_buf_16)
          8  0.036  0.080   0.231   2.380 ^ clk_smp_raised8_tree_level1_5/X (sg13g2_buf_4)

The gate drives 72 fF of wire to its one buffer at 0.561 ns of slew. The tree stage put each raised gate at its registers' centroid and its buffer at the middle of the buffer's loads. For the other 24 raised gates the two lie at most 91 um apart, but the configuration registers are spread over segment control, and the gate stood 281 um from its buffer. A weak gate on a long wire is the path whose extracted delay least follows the estimate. On c37's final database, swapping the branch's leaf buffers to ``sg13g2_buf_8`` gained only 0.030 ns, and smaller buffers under the gate made it later.

The tree stage now places each raised gate at its buffer (flow/cts.tcl, ``raised_tree``), and the level above takes the gate's new position. Trial t38 repeated c37 from the placed database with that change. The configuration branch is no longer the latest of clk_smp, so the padding of the rest of the domain fell with it:

.. list-table::
   :header-rows: 1

   * - clk_smp, func mode
     - c37
     - t38
   * - Insertion, tree stage
     - 2.338 ns
     - 2.076 ns
   * - Skew, tree stage / global route
     - 0.195 / 0.177 ns
     - 0.195 / 0.206 ns
   * - Latest sink at global route
     - ``frame_pass_limit[0]_reg``
     - ``u_rt_correlator.accumulator_q[254]_reg``
   * - Worst raised gate enable, global route
     - +0.635 ns
     - +0.840 ns
   * - clk_est setup, global route
     - +0.051 ns
     - +0.058 ns

Control mutant 109
------------------

The locked top bench cannot show mutant 109 (``take = word_valid`` in the front end), so the control draw stays at 18 of 20. ``make formal-take`` (tb/formal) now proves the mutant equivalent in the design, unbounded. With segment control and the polarity reader in the cut and the ports, configuration and polarity FIFO left free, the front end and its mutant give equal ``pulse_valid``, ``pulse_first``, ``pulse_last``, ``pulse_data`` and ``pulse_weight`` in every clk_smp cycle from reset in functional mode (``abc pdr``; 30 helper invariants asserted and proved, not assumed). The mutant differs only on a word that arrives in a flush cycle and is not a first word. The two properties that keep that word from any output are that it never comes with ``word_last`` while the upper half is next, and that no other non-first word follows it before the next first word.

That proof assumes how the sequencer's frame done toggle answers segment control's end entries. A second proof takes the sequencer, the sample FIFO, the store writer and the reset synchronizers from the RTL, with clk_smp and clk_est free and unrelated, and proves that relation by k-induction at depth 12, assuming in turn the front-end properties that the first proof asserts. It assumes that each reset is held for at least five clk_est edges (the specification asks for 167 ns, about 20) and that the sample FIFO is never written while full. That last premise is not proved: with free pulse inputs and a free clock ratio, a write into a full FIFO is reachable, and proving it would need the real pulse rate and a stated clock relation.

``make formal-take-demo`` runs the proofs on four broken copies (a segment that ends after four words, an intake that stays open through an underrun, both with the mutant, and a sequencer that also flips the toggle on an aborted record), and passes only when each proof fails. Both targets were run in the working checkout of commit b6a9640: every proof passed (flush 35 s, miter 205 s, toggle 3 s, two cover tasks), and all four broken copies failed.

Run c38
-------

c38 built commit 9b44a2d from synthesis. Up to global route it repeated t38: the same tree, padding and skew and insertion table. In the first func ECO round the trim found clk_smp within its aim and removed six clk_est padding buffers, the SRAM branch's again and five above segment store 2's capture gate copies:

::

   clock trim clk_smp: earliest 2.025 ns, aim 2.295 ns, 0 sinks later, 0 padding buffers removed
   clock trim clk_est: earliest 2.249 ns, aim 2.519 ns, 16 sinks later, 6 padding buffers removed
   clock trim clk_est: removed clk_est_tree_level2_0_pad169 (0.234 ns), 1 loads, 2 sinks below
   clock trim clk_est: removed u_seg_ram2.u_capture_gate.u_cell_clone17_pad274 (0.144 ns), 1 loads, 3 sinks below

``make clocks`` on c38 (slow corner, parasitics estimated at the tree stage and global route, extracted with 12% more wire capacitance on the final database):

::

   mode     domain    tree skew  tree ins  grt ins  grt skew  final skew   drift  result
   func     clk_smp       0.195     2.076    2.114     0.206       0.250  +0.044  PASS
   func     clk_est       0.191     2.352    2.407     0.205       0.250  +0.045  PASS
   shift    clk_smp       0.195     2.754    2.838     0.206       0.250  +0.044  PASS
   shift    clk_est       0.191     2.701    2.767     0.205       0.250  +0.045  PASS
   capture  clk_smp       0.195     2.500    2.553     0.206       0.250  +0.044  PASS
   capture  clk_est       0.191     2.745    2.814     0.205       0.250  +0.045  PASS
   clock stage aims: 0 failed, 0 missed on drift alone and pending

``make clocks-demo`` was run on c38's reports after the run and failed both broken reports (no row for func clk_est; drift +0.544 ns in every row).

The read data registers are clocked 1.35 ns after the pclk pin at the slow corner (sign-off's mean pclk arrival, s38c), against 2.371 ns to ``apb_prdata[0]_reg`` in c32, and in the final netlist every bit's register drives its output buffer directly, with no delay cell between. In the view read-back the clock-to-output arcs run from 1.736 to 2.046 ns at the slow corner, 1.082 to 1.254 ns typical and 0.717 to 0.816 ns fast. Each bit's latest output lies within 0.001 ns of its arc. The earliest output lies within 0.011 ns of the arc on 31 bits and 0.038 ns before it on ``apb_prdata[31]``, whose register also drives the scan input of ``u_apb_regs.last_slot[0]_reg`` outside the strip. The read-back tolerance is 0.020 ns, so that bit misses the second half of the target.

Before and after
----------------

Sign-off figures are s38c's and s32c's, at the slow corner unless stated. Power is the workload run at typical, split by ``scripts/power_split.py`` (runs/power_split_c38.txt).

.. list-table::
   :header-rows: 1

   * - Item
     - 3.1 (c32)
     - 3.1.1 (c38)
   * - Block power
     - 40.846 mW
     - 40.324 mW
   * - Tree and port buffers / skew padding
     - 7.600 mW / 1.896 mW (615 buffers)
     - 8.518 mW / 0.487 mW (314 buffers)
   * - Clock gates and copies
     - 1,176 cells, 4.447 mW
     - 1,176 cells, 4.447 mW
   * - Clock network, sign-off
     - 13.99 mW
     - 13.49 mW
   * - Level 2 ``sg13g2_buf_16``
     - 65
     - 110
   * - Setup / hold, every mode and corner
     - +0.464 ns (capture) / +0.049 ns (shift, fast)
     - +0.450 ns (capture) / +0.048 ns (fast)
   * - Skew clk_smp / clk_est, tree stage, global route, final
     - 0.195 / 0.190, 0.182 / 0.205, 0.258 / 0.318 ns
     - 0.195 / 0.191, 0.206 / 0.205, 0.250 / 0.250 ns
   * - Drift, global route to final
     - +0.076 / +0.113 ns
     - +0.044 / +0.045 ns
   * - Insertion, worst mode, tree stage, global route, final
     - 2.778, 2.831, 2.657 ns
     - 2.754, 2.838, 2.662 ns
   * - Raised gate enables, global route, func / capture
     - +0.931 / +0.885 ns
     - +0.840 / +0.793 ns
   * - Reset paths, capture bound, global route / final
     - +2.595 / +2.915 ns
     - +2.803 / +3.191 ns
   * - Reset removal, fast corner, shift / func, final
     - +0.387 / +0.226 ns
     - +0.304 / +0.230 ns
   * - ``apb_prdata`` clock-to-output, read-back
     - 2.708 to 3.186 ns, earliest up to 0.039 ns before the arc
     - 1.736 to 2.046 ns, earliest up to 0.038 ns before the arc (one bit over 0.020 ns)
   * - Placed cells / die
     - 41,002 / 3,234,513 um²
     - 40,579 / 3,234,513 um²
   * - IR drop / clock slew
     - 0.0778% / 136.52 ps
     - 0.0808% / 136.11 ps
   * - Mutants
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The tree buffers take 0.92 mW more and the padding 1.41 mW less, 314 padding buffers against 615. clk_smp's latest branch at the tree stage is 0.26 ns earlier than in c37 (t38), so less padding was needed to meet it. Why the sizing and late-branch rounds took 45 more ``sg13g2_buf_16`` at level 2 was not traced.

Run c39: read data scan load
----------------------------

In c38 ``apb_prdata[31]`` alone missed the read-back tolerance. Its register drives the output buffer at its pin and, as the last bit of the strip's scan segment, the scan input of ``u_apb_regs.last_slot[0]_reg`` outside the strip. That load put the bit's earliest output 0.038 ns before its model arc at the slow corner (0.025 ns typical), while the other bits, whose scan loads are their neighbours in the strip, lay within 0.011 ns. The controllers stage now puts an ``sg13g2_buf_1`` beside a read data register for any flop input outside the strip (commit 47890e4; one buffer, ``read_data_scan_buffer0``). c39 is ``make signoff`` of that commit from a clean checkout. Every bit's latest output lies within 0.001 ns of its arc and its earliest within 0.007 ns at the slow corner (0.003 ns fast), the arcs run from 1.732 to 1.917 ns, and the clock stage check passes with drifts of +0.025 ns (clk_smp) and +0.050 ns (clk_est). s39c and s39r ended ``SIGNOFF PASS`` with setup +0.454 ns, hold +0.051 ns and 40.306 mW.

Open
----

- Control mutants 18 of 20 against 3.0's 19 of 20. Mutant 109 is proved equivalent in the design, given that the sample FIFO is never written while full, which stays unproved, and given resets of at least five clk_est edges.
- The trim only removes padding. A late branch without padding, as the configuration branch was in c37, is left as it is.

What was run: c37 to its recorded sign-off run, c39 to the end and the clock checks, the per-sink arrival dumps and clock path reports on c37's global-route and final databases, the leaf buffer swaps on c37's final database in scratch sessions, t38 to global route, c38 to the end, ``make clocks-demo`` on c38's reports, and ``make formal-take`` and ``make formal-take-demo`` in the working checkout. Not run: c35 to any end, a second clean build of 9b44a2d or 47890e4, any chip-level timing.
