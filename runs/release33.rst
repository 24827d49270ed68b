Release 3.3: configuration copy at the start word (runs c43 and c44)
====================================================================

Release 3.2 made segment control's configuration copy follow CONFIG and THRESHOLD only while EN read 0 in clk_smp and no frame was in flight. That kept ``presetn`` away from a copy that a start word takes, but a change made wholly while that gate was closed never reached the copy. Two cases at the ports, both legal by the interface note and the integration notes, showed it at WINDOW_TAPS 24 and 48:

- ``presetn`` while a frame is in flight, with EN set again before that frame ends. The frame in flight held the gate closed through the reset, and EN read 1 again when it ended, so the next frame ran with the configuration from before the reset.
- A new configuration written while clk_smp is stopped. clk_smp never sampled the period in which EN was 0, so the copy kept the old values.

Release 3.3 mends the copy at that cause. The limits and the top testbench are unchanged. The layout was built afresh in run c44, a ``make signoff`` on a clean checkout of commit c8bfc3a beside the lock, with empty build and home folders and THREADS=8. We chose a full run over a functional ECO on 3.2's routed database. The change adds 61 flops, two synchronizers and a crossing, and it moves the copy's inputs, so an ECO would have placed and routed much of the sample domain's control again, while a full run costs about two and a half hours and leaves no ECO tree behind. Run c43, of the first form of the fix, was stopped once the review below had found faults in it.

Fix
---

The copy has three stages in clk_smp (specification, Configuration copy):

- A shadow takes CONFIG and THRESHOLD on every clk_smp edge while the synchronized ready level ``ready_synced`` is 1. ``config_ready`` is a pclk flop that ``presetn`` clears and that rises on the first pclk edge after the release.
- The next frame's copy takes the shadow on every edge while ``copy_open`` is 1, whether a frame is in flight or not.
- The frame's copy behind ``u_config_gate`` takes the next frame's copy on every edge with no frame in flight, behind a gate that only ``frame_busy`` enables.

``presetn`` clears ``u_ready_sync``, ``copy_open`` and ``copy_open_held`` at once through ``smp_pclk_rst_n``. The shadow can sample the clearing registers on the first clk_smp edge after the assertion, but by the next edge ``copy_open`` has stopped the next frame's copy, so that sample goes no further. That copy loads on every edge while ``copy_open`` is 1, so when ``copy_open`` falls near an edge its input equals its value. ``copy_open`` reaches the start decision only through ``copy_open_held`` and a second synchronizer (``u_current_sync``). ``rst_smp_n`` alone changes no register, so ``own_reset_left`` opens the shadow and the next frame's copy at once after it, and ``next_valid`` holds start words until the next frame's copy has loaded. Start words are taken from the fifth edge after ``rst_smp_n`` as before, which the top testbench's ``reset_smp`` run requires.

The form first tried had a shadow and one copy (commits 271307c and 7475fe6). 271307c failed the top testbench's ``reset_smp`` run, because its ready level, cleared by ``rst_smp_n`` too, ignored start words up to the seventh edge:

::

    ERROR at 612733.240 ns: read of 00c gives 00000001, expected 00000101 (mask 0000ff01)
    ERROR at 613629.102 ns: read of 00c gives 00000101, expected 00000201 (mask 0000ff01)

7475fe6 passed every bench, but a review of it found three faults (design review rows C1 to C3). A second ``presetn`` just after a frame's end left the next frame with the configuration from before the first one, since the copy's gate had been closed by the frame and then by ``copy_open``. A ``presetn`` between the third and fourth edge after ``rst_smp_n`` gave the frame on the fifth edge the copy's reset value. A runt at the copy's first load could pass a stale copy. The three-stage form removes all three: the stage that ``presetn`` closes never stops while a frame is in flight, and the stage that a frame holds has a synchronous gate. The unit bench of segment control gains the first two cases, and both fail on 7475fe6:

::

    second presetn as a frame ends
    ERROR window start of the frame: 201, expected 0
    ERROR pass limit of the frame: 2, expected 3
    ERROR threshold of the frame: 4660, expected 256
    presetn before the first load after the own reset
    ERROR frame accepted after the own reset with 0/0/0x0, not the values written before presetn
    UNIT FAIL fce_segment_control (4 errors)

The sign-off crossing entry names the shadow as the crossing's end, with the ready level's synchronizer as its qualifier, and the constraints bound the new synchronizer and the shadow's inputs. ``make copy-race`` (new, in ``make signoff``) times the race that the fix relies on, with the reset arcs followed: ``presetn``'s path through ``copy_open`` to the next frame's copy against its first change at the shadow's inputs, failing when that copy may stop later than one clk_smp period less 0.5 ns after that change. ``make copy-race-demo`` shows it failing at a 0.6 ns period.

Cases at the ports
------------------

``tb/reset_drop_tb.sv`` gains ``presetn_in_frame`` and ``stopped_reconfig``, run at WINDOW_TAPS 24 and 48 by ``make check-reset-drop`` (in ``make check``, ``make test`` and CI). Each frame is judged against a reference frame that the bench runs with the configuration of its start word. ``make check-reset-drop-copy-before`` runs the bench on 3.2's RTL (ff469e2) and passes only if both new cases fail there. The three cases of 3.2 still fail on 3.1.2's RTL (``make check-reset-drop-before``), and the new ones pass there. Lines at WINDOW_TAPS 24 (48 gives the same verdicts with 48 of 48 taps):

::

    ff469e2 (3.2):
    presetn_in_frame: FAIL, A taps differing 0 of 24, record fields differing: none; B taps differing 24 of 24,
        record fields differing: PASSES FIRST_VALID STRONGEST FIRST POWER THRESHOLD
        (the frame of WIN_START 170, PASS_LIMIT 1, THR_SCALE 0x45ad)
    stopped_reconfig: FAIL, D taps differing 24 of 24, record fields differing: PASSES FIRST_VALID STRONGEST
        FIRST POWER THRESHOLD (the frame of WIN_START 207, PASS_LIMIT 0, THR_SCALE 0xffff); clk_smp stopped
        for 2.37 us, 0 of 4 writes refused, D's start word after 24 edges

    91b3beb (3.1.2) and the mended RTL:
    presetn_in_frame: PASS, A taps differing 0 of 24, record fields differing: none; B taps differing 0 of 24,
        record fields differing: none
    stopped_reconfig: PASS, D taps differing 0 of 24, record fields differing: none; clk_smp stopped for
        2.37 us, 0 of 4 writes refused, D's start word after 24 edges

Both cases use the ``random1`` segment, which gets one refinement pass with the expected configuration and none with the stale one, so the records differ in PASSES as well as in their taps. With the configuration of the first case's frame A, no segment of the test cases gets a refinement pass, so the faulty frame B reads PASSES 0, not PASSES 1 as the fault's first report gave. It is caught all the same, as an exact match of A's configuration.

Clock drift in c43
------------------

Run c43 built the first form of the fix (7475fe6). Its recorded sign-off ended ``SIGNOFF PASS`` (29 passed), but ``make clocks`` failed: clk_est's skew grew from 0.209 ns at global route to 0.309 ns on the final database, a drift of +0.100 ns against 0.08, and capture mode's clk_est insertion at the tree stage was 2.834 ns against 2.80 ns (c42: 2.777 ns). c43 was stopped there, once the review had found the faults above.

::

    mode     domain    tree skew  tree ins  grt ins  grt skew  final skew   drift  result
    func     clk_smp       0.188     2.024    2.089     0.203       0.218  +0.015  PASS
    func     clk_est       0.195     2.391    2.454     0.209       0.309  +0.100  FAIL drift over 0.08
    capture  clk_est       0.195     2.834    2.910     0.209       0.309  +0.100  FAIL tree stage insertion over 2.80, drift over 0.08

We dumped every clk_est sink's late arrival at the slow corner on c43's first func ECO round and final databases. Both read 0.309 ns, so the skew was set in the first round. Its lift made ``clk_est_tree_level2_20`` one size smaller, and the trim removed 63 padding buffers, twelve of them above polarity FIFO entry gates. The 28 sinks more than 0.25 ns after the earliest (``u_seg_ram1.rdata[60..63]``, 1.942 ns) were all polarity FIFO storage: entry 1, whose padding buffer the trim had kept, and entry 14, which has none. The trim judges each buffer on the arrivals before any removal, and the removed buffers' loads moved onto the nets above them, which made their other branches later.

Both func rounds now trim, the last one again on the parasitics extracted after the other rounds (commit a5b6a4d). Trial t43 ran the last func round with that change on c43's capture-round database at THREADS=4. It removed three more padding buffers, entry 1's among them, and gave clk_est 0.286 ns on that round's output (drift +0.077 ns):

::

    clock trim clk_est: earliest 2.253 ns, aim 2.503 ns, 33 sinks later, 3 padding buffers removed
    clock trim clk_est: removed u_polarity_fifo.g_entry\[1\].u_entry_gate.u_cell_pad346 (0.157 ns), 1 loads, 17 sinks below
    func     clk_est  clk_est     2688     1.942     2.229   0.286     2.229  PASS

Entry 14's branch stays the latest, with no padding above it to remove, so the margin to the 0.08 ns allowance is small in a layout like c43's.

Checks on the mended RTL
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Top testbench
     - 12 runs and the lock passed (18 of 18 items)
     - ``make bench`` on c8bfc3a's RTL; s44c bench
   * - Coverage
     - lines 100%, branches 99.77%
     - s44c coverage
   * - Mutants
     - 27 of 30, 18 of 20 in control (survivors 92 and 109, as in 3.2)
     - s44c mutants
   * - Unit benches
     - every unit passes; segment control gains presetn at a start word, start words while the release crosses, a configuration written with the clock stopped, a start word on the third edge after the own reset, a second presetn as a frame ends and presetn before the first load after the own reset
     - ``make unit``, and in c44's own checks
   * - Reset and drop cases
     - 10 of 10 pass at WINDOW_TAPS 24 and 48 on c8bfc3a's RTL; the two new cases fail on ff469e2 (4 of 4), the three of 3.2 on 91b3beb (6 of 6)
     - ``make check-reset-drop``, ``make check-reset-drop-copy-before``, ``make check-reset-drop-before``
   * - Frame done proof
     - flush, miter, cover, toggle and toggle_cover pass
     - ``make formal-take``
   * - Crossings
     - 14 of 14 items, on the placed and the final database
     - c44 placed-database check, s44c crossings
   * - Test exit
     - every flop and SRAM port held, the configuration gate's latch held at 1
     - c44 ``make check-exit-hold``
   * - Reset race of the copy
     - slow: the next frame's copy stops 3.638 ns after ``presetn``, its first change at the shadow comes at 2.432 ns, margin 6.306 ns; fast: 1.429 and 0.917 ns, margin 7.000 ns
     - c44 ``make copy-race``; ``make copy-race-demo`` on c44's database failed the check at a 0.6 ns period (margin -1.106 ns), as it must
   * - Test exit demo
     - the check fails with the configuration gate's enable tied to ``smp_valid``, as it must
     - ``make check-exit-hold-demo`` on c44's final netlist

Release run c44
---------------

c44 ran ``make signoff`` on a clean checkout of c8bfc3a. Its recorded run s44c ended ``SIGNOFF PASS`` (29 passed). For part of its run, build c45 of commit a5b6a4d (the last-round trim above) shared the machine; c45 was stopped once c44's ``make clocks`` had passed, and the trim change was taken back, so that the mainline builds the released layout. The check lines are in runs/c44_signoff.txt.

::

    mode     domain    tree skew  tree ins  grt ins  grt skew  final skew   drift  result
    func     clk_smp       0.192     2.085    2.131     0.191       0.265  +0.074  PASS
    func     clk_est       0.191     2.347    2.409     0.200       0.220  +0.020  PASS
    capture  clk_est       0.191     2.790    2.884     0.200       0.220  +0.020  PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2 (c42)
     - 3.3 (c44)
   * - Setup / hold, worst mode and corner
     - +0.207 ns / +0.045 ns (fast)
     - +0.289 ns (func and capture, ``u_store_writer.store_data[15]_reg`` to ``u_store_writer.u_energy.pulse_energy_reg[11]_reg``) / +0.042 ns (shift, fast)
   * - Skew at global route / final, drift
     - 0.195 / 0.214, 0.272 / 0.235 ns, +0.077 / +0.021 ns
     - 0.191 / 0.200, 0.265 / 0.220 ns, +0.074 / +0.020 ns
   * - ``apb_prdata`` clock-to-output, slow corner
     - 1.619 to 1.745 ns
     - 1.571 to 2.266 ns
   * - Power / clock network, workload at typical
     - 40.18 / 13.25 mW
     - 40.58 / 13.34 mW
   * - Placed cells, cell area, die
     - 40,578, 653,895 um², 2,195.04 x 1,474.20 um
     - 40,787, 661,723 um², 2,198.88 x 1,477.98 um
   * - IR drop, clock slew
     - 0.0819%, 129.86 ps
     - 0.0779% (0.93 mV), 137.23 ps
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

Not checked or open
-------------------

- ``own_reset_left`` opens the next frame's copy for the first load after ``rst_smp_n`` without the protection of a running copy. A ``presetn`` whose clear of ``copy_open`` lands in the select's setup window at that load, the fourth clk_smp edge after the release of ``rst_smp_n``, can leave the next frame's copy part loaded while ``next_valid`` resolves to 1. That window is one flop's setup and hold time wide and was not simulated.
- The review's third case, a runt at the copy's first load after an earlier ``presetn``, was worked by reading only. The mended structure takes ``copy_open`` to the start decision through ``copy_open_held``, which ``presetn`` clears, so the review's forced synchronizer value has no path to arise; no gate-level simulation of it was run.
- BUSY reads 0 in the first two pclk cycles after ``presetn``'s release while a frame is in flight, so a CONFIG write there is accepted without PSLVERR. The behaviour predates this release. The interface note did not state it at release; it now does (APB port), as do the specification's Configuration copy section and pclk to clk_smp crossing row, with the RTL unchanged. The edge counts there were read from the RTL (``u_busy_sync`` and ``u_held_sync`` leave reset with the registers) and were not simulated here.
- The ``apb_prdata`` clock-to-output spread grew from 0.126 ns in c42 to 0.695 ns in c44 (latest bit 6), within the 2.5 ns budget. It was not traced.
- The ``rst_smp_n`` edge counts in the interface note give no "or one later" for a reset synchronizer that resolves late.
- clk_smp's drift of +0.074 ns leaves 0.006 ns to the 0.08 ns allowance. The last-round trim of trial t43 would add margin but has not been built to GDS.
- Control mutants stay at 18 of 20 against 3.0's 19 of 20 (signoff/pending).
