Release 3.2: configuration copy, held frames and OVERRUN (runs c40 to c42)
==========================================================================

Release 3.2 mends three faults of release 3.1.2's RTL at resets and drop bursts. Each was found at the ports with inputs that the interface note allows, at WINDOW_TAPS 24 and 48. The limits and the top testbench are unchanged, the crossing constraints follow the new registers, and the first func ECO round gains a step for early clock branches. Four builds made the figures below:

- Run c40: ``make signoff`` on a clean checkout of commit 382f726 (the mended RTL) beside the lock, with empty build and home folders and THREADS=8. Its recorded sign-off s40c and its release run s40r ended ``SIGNOFF PASS`` (29 and 30 passed), but ``make check-exit-hold`` and ``make clocks`` failed, so it exited 2 after 125 minutes (two other builds shared the machine for part of it).
- Trial t41, twice: c40's routed database taken through the four ECO rounds and the final stage at THREADS=4, first with the early branch step of commit afec0ff, then with the trim aim of commit ff469e2.
- Run c42, the release run of 3.2: ``make signoff`` on a clean checkout of commit ff469e2 in the same way. A run of afec0ff (c41) was stopped before its ECO rounds once the first trial had shown the drift still 0.005 ns over.

The layout was built afresh rather than by a functional ECO on 3.1.2's routed database. That database would first have had to be rebuilt, since c39's build folder was gone, and the change reaches three units and adds a crossing, so a full run costs no more and leaves no ECO tree behind. Figures marked c39 come from release 3.1.2's run, all others from c42 or from the checks named with them.

Faults and fixes
----------------

Configuration copy and presetn
  Segment control took its copy of CONFIG and THRESHOLD one clk_smp edge after the start word (``accept_event`` enabled ``u_config_gate``), straight from the APB registers, which ``presetn`` clears asynchronously. ``presetn`` between the start word's edge and the next one gave the frame the reset values (WIN_START 0, PASS_LIMIT 3, THR_SCALE 0x0100), and in silicon could give a mix of old and cleared bits. A start word in the two or three clk_smp edges after ``presetn``, while EN still reads 1 in clk_smp, copied from registers being cleared in the same way.

  The copy now follows the registers only while EN reads 0 in clk_smp and no frame is in flight (``u_config_gate`` enabled by ``~enable_synced & ~frame_busy``), and holds from the edge at which EN reads 1 until the frame ends. Since CONFIG and THRESHOLD are written only while EN is 0, at least one APB transfer before the write that sets EN, the copy has settled before a start word can be accepted. ``presetn`` clears EN with the registers, and the copy stops loading before EN reads 0, so a start word accepted in those edges gets the configuration that EN was set with. The sign-off crossing entry and the constraint comment give that reason, and so does the specification's crossing table.

A held frame's CIR store A slot
  ``rst_smp_n`` cleared both CIR store A slot counters while a frame past its CIR store B request was held in clk_est. clk_smp had forgotten the frame and accepted the next segment, whose first pass wrote CIR store A from slot 0, and the sequencer's drop of that segment in clk_est did not stop the write. When ``presetn`` then cut the held frame's CIR store B exchange, the repeated write of a frame without a refinement pass read its slot of CIR store A again and found the new segment's taps.

  The sequencer now raises ``frame_kept`` at the clk_est edge at which ``rst_smp_n`` reaches a frame past its CIR store B request, or with its record without a CIR already decided, and clears it at the edge that takes the record. clk_smp reads it through a two-flop synchronizer and accepts no segment while it is set: the start is dropped at the sample port and counted, as behind any frame in flight. The synchronizer is reset with EN's, so after the release of ``rst_smp_n`` it passes the kept level no later than EN (a reset lasts at least 8 pclk cycles, and clk_est raises the level about 3 clk_est cycles after the assertion). No first pass can therefore rewrite a slot that a held frame still reads. The sequencer's own drop path (``drop_start``, ``discarding``) had nothing left to drop and was removed.

OVERRUN and drops on consecutive cycles
  Each drop flipped ``overrun_toggle`` in clk_smp, and pclk saw it through one two-flop synchronizer at 48 MHz. Two flips within one pclk period cancelled. The sequencer's ``drop_toggle`` (starts replaced at the limit of waiting starts) crossed in the same way.

  Both are now 3-bit Gray-coded counts (``overrun_count`` in segment control, ``drop_count`` in the sequencer), each bit through its own two-flop synchronizer, and pclk adds the difference of each count since its last cycle. A pclk cycle spans at most three edges of clk_smp or clk_est, so a count moves by less than its range between two pclk samples. The crossings keep the 8.0 ns bound with clock latency ignored, which holds the bits of a count within one source period of each other, as for the FIFO pointers. A drop less than 4 pclk cycles before ``rst_smp_n`` (``rst_est_n`` for a replaced start) can still go uncounted, since either reset clears the crossing.

Cases at the ports
------------------

``tb/reset_drop_tb.sv`` drives the whole block at its ports, one run per case, and ``make check-reset-drop`` runs it at WINDOW_TAPS 24 and 48 (in ``make check``, ``make test`` and CI). Each case compares against a reference frame run in the same bench without the resets. ``make check-reset-drop-before`` runs the same bench on the RTL of 91b3beb (release 3.1.2's RTL) and passes only if every case fails there with a result line of its own. Lines from both, WINDOW_TAPS 24 (48 gives the same verdicts with 48 of 48 taps):

::

    91b3beb:
    presetn_after_start: FAIL, after the start word at 0.05 T taps differing 24 of 24, record fields differing:
        PASSES FIRST_VALID STRONGEST FIRST POWER THRESHOLD (the reset-value frame); 0.50 T ...; 0.95 T ...;
        0.50 T before: accepted, taps differing 24 of 24 ... (the reset-value frame); 1.50 T before: (same)
    held_frame: FAIL, taps differing 24 of 24 (24 equal to G's first pass), record fields differing: none,
        no record for G
    drop_burst: FAIL, overrun 1 of 5 with 0 idle, overrun 4 of 6 with 1 idle, overrun 6 of 6 with 2 idle

    mended RTL:
    presetn_after_start: PASS, 0.05/0.50/0.95 T taps differing 0 of 24, record fields differing: none;
        0.50 T before: accepted with the configuration written before presetn; 1.50 T before: (same)
    held_frame: PASS, taps differing 0 of 24 (0 equal to G's first pass), record fields differing: none,
        no record for G
    drop_burst: PASS, overrun 5 of 5 with 0 idle, overrun 6 of 6 with 1 idle, overrun 6 of 6 with 2 idle

The burst reads 1 of 5 on the old RTL in this bench, where the fault's first report gave 3 of 5. How many flips cancel depends on the phase of pclk against clk_smp.

Checks on the mended RTL
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Top testbench
     - 12 runs and the lock passed (18 of 18 items)
     - ``signoff --only lock,design,bench``
   * - Coverage
     - lines 100% (967 of 967), branches 99.76% (422 of 423)
     - ``signoff --only coverage,mutants``
   * - Mutants
     - 27 of 30 (3.1.2: 26), 18 of 20 in control (survivors 92 and 109, as in 3.1.2)
     - ``signoff --only coverage,mutants``
   * - Unit benches
     - every unit passes; segment control gains drops on consecutive cycles, a kept frame and EN cleared at a start word, and both clk_smp benches now change CONFIG only with EN at 0, as the APB port requires
     - ``make unit``
   * - Frame done proof
     - flush, miter, cover, toggle and toggle_cover pass; the four broken copies fail
     - ``make formal-take``, ``make formal-take-demo``
   * - RTL against 3.0
     - 12 runs, 3,584,001 clock edges, 0 mismatches: the top testbench reaches none of the three faults
     - ``make rtl-compare``

The frame done proof needed new invariants once the sequencer's drop path was gone. They state that ``frame_kept`` equals a frame that is not aborted, past its CIR store B request and with ``notify`` clear, that nothing is in flight from clk_smp while it is set, and that clk_smp's kept synchronizer leads its EN synchronizer after the release.

Clock drift in c40
------------------

In c40 clk_smp's skew grew from 0.195 ns at global route to 0.301 ns on the final database, a drift of +0.106 ns against 0.08 (clk_est +0.039 ns). We dumped every clk_smp sink's late arrival at the slow corner from c40's global-route and final databases. The domain's median came 0.168 ns earlier at the end, but the 13 sinks below ``clk_smp_tree_level2_4`` (``sg13g2_buf_16``, eight light ``sg13g2_buf_4`` leaves) came 0.24 ns earlier and ended 0.056 ns ahead of the next sink:

::

    global route  final  sink
       2.069      1.826  u_sample_domain.u_first_pass.cir_data[31]_reg/CLK   clk_smp_tree_level1_36, 1 load
       2.070      1.827  u_sample_domain.u_first_pass.cir_write_reg/CLK      clk_smp_tree_level1_29, 1 load
       2.074      1.829  u_sample_domain.u_segment_control.u_kept_sync.stage1_reg/CLK
       2.094      1.846  u_sample_domain.u_segment_control.done_seen_reg/CLK
       2.064      1.882  u_sample_domain.u_rt_correlator.accumulator_i[164]_reg/CLK   (next branch)
       2.170      2.126  u_sample_fifo.storage[154]_reg/CLK                  (latest)

The post-route trim aims from the earliest sink and can only remove padding above late ones, so an early branch sets the skew alone. The first func ECO round now resizes the highest tree buffer above the earliest sink whose sinks all lie within 0.10 ns of it (``clock_lift_window``) one size down, to ``sg13g2_buf_4`` at the smallest, while the next sink outside the branch is at least ``clock_lift_gain`` later, and reads the extracted parasitics again after each resize. The trim then runs from the new earliest sink.

.. list-table::
   :header-rows: 1

   * - Build
     - Lift
     - Trim aim, padding removed in clk_smp
     - clk_smp final skew, drift
   * - c40
     - none
     - 0.27 ns, 61 buffers
     - 0.301 ns, +0.106 ns
   * - t41, afec0ff
     - ``clk_smp_tree_level3_8`` to ``sg13g2_buf_8``, earliest sink 2.222 to 2.266 ns
     - 0.27 ns, 36 buffers
     - 0.280 ns, +0.085 ns
   * - t41, ff469e2
     - the same buffer on to ``sg13g2_buf_4``, earliest sink 2.282 ns (the next branch)
     - 0.25 ns, 45 buffers
     - 0.272 ns, +0.077 ns
   * - c42
     - the same as t41, ff469e2
     - 0.25 ns, 45 buffers
     - 0.272 ns, +0.077 ns (clk_est 0.235 ns, +0.021 ns)

In the first trial the lift stopped at a 0.016 ns lead, and the sample FIFO storage kept padding that c40 had removed, since the trim's aim had moved with the earliest sink. Its final skew came out 0.010 ns above the aim, so the aim now leaves 0.02 ns of the 0.08 ns allowance for the later rounds (``clock_trim_skew`` 0.25 ns), and the lift goes on down to a 0.01 ns lead.

Test exit with the configuration gate
-------------------------------------

``make check-exit-hold`` failed on c40's netlist with ``1 gate latch enables not held at 0, first u_sample_domain.u_segment_control.u_config_gate.u_cell`` in all three ``scan_mode`` cases. The mended configuration gate opens while EN reads 0 in clk_smp and no frame is in flight, so it is held at 1 while ``rst_smp_n`` is low. A latch held at either level keeps it through a runt, and one held at 1 passes the runt only to flops and SRAM ports that the check already requires to be held, here the 26 copy registers under ``smp_rst_n``. The check now fails on an enable that is not held at one level and notes the gates held at 1. ``make check-exit-hold-demo`` ties the configuration gate's enable to ``smp_valid`` and passes only if the check fails, which it does on c40's netlist, and the check passes on c40's netlist itself.

Release run c42
---------------

c42 ran ``make signoff`` on a clean checkout of ff469e2 and exited 0 after 142 minutes, with s42c ``SIGNOFF PASS`` (29 passed) and s42r ``SIGNOFF PASS`` (30 passed), and every own check passed, ``make clocks`` and ``make check-exit-hold`` among them. Its first func ECO round lifted the same buffer and trimmed from the same earliest sink (2.282 ns, aim 2.532 ns) as the second trial, and its final skews equal the trial's. The check lines are in runs/c42_signoff.txt.

::

    mode     domain    tree skew  tree ins  grt ins  grt skew  final skew   drift  result
    func     clk_smp       0.183     2.208    2.258     0.195       0.272  +0.077  PASS
    func     clk_est       0.191     2.351    2.409     0.214       0.235  +0.021  PASS
    capture  clk_est       0.191     2.777    2.879     0.214       0.235  +0.021  PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1.2 (c39)
     - 3.2 (c42)
   * - Setup / hold, worst mode and corner
     - +0.454 ns (capture) / +0.051 ns (fast)
     - +0.207 ns (func and capture, ``u_store_writer.store_data[27]_reg`` to ``u_store_writer.u_energy.pulse_energy_reg[13]_reg``) / +0.045 ns (fast)
   * - Skew at global route / final, drift
     - 0.206 / 0.206, 0.231 / 0.256 ns, +0.025 / +0.050 ns
     - 0.195 / 0.214, 0.272 / 0.235 ns, +0.077 / +0.021 ns
   * - Insertion, tree stage / global route / final
     - 2.754 / 2.838 / 2.631 ns
     - 2.777 / 2.879 / 2.672 ns
   * - ``apb_prdata`` clock-to-output, slow corner
     - 1.732 to 1.917 ns
     - 1.619 to 1.745 ns flat, 1.982 ns with sign-off's derates (``make views``)
   * - Power / clock network, workload at typical
     - 40.31 / 13.47 mW
     - 40.18 / 13.25 mW
   * - Placed cells, cell area, die
     - 40,623, 654,568 um², 2,194.08 x 1,474.20 um
     - 40,578, 653,895 um², 2,195.04 x 1,474.20 um
   * - IR drop, clock slew
     - 0.0783%, 137.60 ps
     - 0.0819% (0.98 mV), 129.86 ps
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

The setup slack fell from +0.454 to +0.207 ns on a path inside the store writer, a unit that this release does not change. We did not trace why the new placement gives it less room. The synthesized area grew slightly, so the outline is 0.96 um wider and the keep-out moved 0.48 um east.

Not checked or open
-------------------

- The held-frame case prints OVERRUN after ``presetn``'s release without judging it, because ``presetn`` clears OVERRUN and the crossing while the dropped start is counted.
- The bench places ``rst_smp_n`` of the held-frame case from the reference frame's record time. At K = 24 the case holds for leads of 46 to 53 clk_est cycles (48 is used), so the margin is small if the bench's clock phases change.
- In the sub-case with ``presetn`` before a start word both RTLs accepted the start, so the bench's branch for an ignored start has not run.
- The frame done proof still assumes that the sample FIFO is never written while full, as in 3.1.2.
- clk_smp's drift of +0.077 ns leaves 0.003 ns to the 0.08 ns allowance.
- The store writer's setup path at +0.207 ns was not traced.
- Control mutants stay at 18 of 20 against 3.0's 19 of 20 (signoff/pending).
