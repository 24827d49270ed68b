Release 3.3: configuration copy at the start word (run c43)
===========================================================

Release 3.2 made segment control's configuration copy follow CONFIG and THRESHOLD only while EN read 0 in clk_smp and no frame was in flight. That kept ``presetn`` away from a copy that a start word takes, but a change made wholly while that gate was closed never reached the copy. Two cases at the ports, both legal by the interface note and the integration notes, showed it at WINDOW_TAPS 24 and 48:

- ``presetn`` while a frame is in flight, with EN set again before that frame ends. The frame in flight held the gate closed through the reset, and EN read 1 again when it ended, so the next frame ran with the configuration from before the reset.
- A new configuration written while clk_smp is stopped. clk_smp never sampled the period in which EN was 0, so the copy kept the old values.

Release 3.3 mends the copy at that cause. The limits and the top testbench are unchanged. The layout was built afresh in run c43, a ``make signoff`` on a clean checkout of commit 7475fe6 beside the lock, with empty build and home folders and THREADS=8. We chose a full run over a functional ECO on 3.2's routed database. The change adds 33 flops, two synchronizers and a crossing, and it moves the copy's inputs, so an ECO would have placed and routed much of the sample domain's control again, while a full run costs about two and a half hours and leaves no ECO tree behind.

Fix
---

The copy now has two stages in clk_smp:

- A shadow takes CONFIG and THRESHOLD on every clk_smp edge while the synchronized ready level ``ready_synced`` (or ``own_reset_left``, below) is 1. ``config_ready`` is a pclk flop that ``presetn`` clears and that rises on the first pclk edge after the release.
- The frame's copy behind ``u_config_gate`` takes the shadow on every edge while ``copy_open`` is 1 and no frame is in flight. A start word therefore gets the values of the edge before it, and the copy follows every write, also one made with clk_smp stopped or while a frame is in flight, once clk_smp runs and no frame is in flight.

``presetn`` clears ``u_ready_sync`` and ``copy_open`` at once through ``smp_pclk_rst_n``. The shadow can sample the clearing registers on the first clk_smp edge after the assertion, but by the next edge ``copy_open`` has closed the copy's gate, so that sample never reaches the copy, and a frame in flight keeps its copy. After the release the shadow loads one edge before the copy, and ``copy_open`` reaches the start decision only through a second synchronizer (``u_current_sync``), since its assertion does not follow the clock. A start word in the two or three edges after the assertion still gets the values written before ``presetn``, as in 3.2.

The first form of the fix (commit 271307c) failed the top testbench's ``reset_smp`` run: its case "while the record waits" wants a start word on the fifth clk_smp edge after ``rst_smp_n`` dropped behind a waiting record, and with the ready level cleared by ``rst_smp_n`` too, start words were ignored up to the seventh edge.

::

    ERROR at 612733.240 ns: read of 00c gives 00000001, expected 00000101 (mask 0000ff01)
    ERROR at 613629.102 ns: read of 00c gives 00000101, expected 00000201 (mask 0000ff01)

``rst_smp_n`` alone changes no register, so ``own_reset_left``, set by the clk_smp side's own reset and cleared once ``ready_synced`` is 1, now keeps the shadow and the copy loading from the first edge after the synchronizer's release, and ``u_current_sync`` leaves that reset at 1. The copy is loaded on the fourth edge after the release and start words are taken from the fifth, as before (commit 7475fe6).

The sign-off crossing entry now names the shadow as the crossing's end, with the ready level's synchronizer as its qualifier, and the constraints bound the new synchronizer and the shadow's inputs. ``make copy-race`` (new) times the race that the fix relies on, with the reset arcs followed: ``presetn``'s path through ``copy_open`` to the gate's enable against its first change at the shadow's inputs, failing when the gate may close later than one clk_smp period less 0.5 ns after that change. ``make copy-race-demo`` shows it failing at a 0.6 ns period.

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
