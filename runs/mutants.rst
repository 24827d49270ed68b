Mutant survivors
================

The last full sign-off run (s24d) left the mutants check open at 25 of 30 caught over all modules, against a bar of 26, and 19 of 20 in control logic, against 14. The survivors were 1, 11, 17, 19 and 31 of the full draw and 91 of the control draw. Each proof stopped with ``Reached limit on the number of timeframes (8)``, so each mutant was simulated with every bench run and missed. We worked each change through to the ports, made three attempts at the bar, and changed neither the RTL nor the draw.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it can change at the ports
   * - 1
     - the first-word mark check no longer ends reading (``fce_polarity_reader``)
     - Nothing. The reader's word index and the STS port's word count are the same count modulo 128 of the same words in FIFO order, and either fast reset clears both together. Reading always starts at word index 0, so every word that it pops carries the expected mark.
   * - 11
     - ``pulse_write`` is also raised in the cycle of a short end (``fce_segment_control``)
     - The FIFO entry is the same, because that cycle writes the end entry anyway, and the aligner and holding register ignore the pulse in a flush. When the short end falls on pulse 16j+15 with the next word waiting, the polarity reader pops that word one clk_smp cycle early. With the polarity FIFO full, ``sts_ready`` can then rise one cycle earlier. The interface note does not fix that cycle, and the words taken for each segment stay at 128.
   * - 17
     - bank 2's capture register also loads after a write (``fce_seg_ram``)
     - Nothing. A capture is used only in the cycle after its read, the broadcast word is used only with its valid bit, and a read after a write reloads the register before use. Writes and refinement reads never overlap anyway, since one frame is in flight.
   * - 19
     - ``cir_write`` of the first-pass writer is not reset
     - One write of zero to slot 0, tap 0 of CIR store A on the first clk_smp edge after a reset that cut a first-pass write. The slot counters are 0 on both sides then, and the next first pass rewrites that word before any read of the slot.
   * - 31
     - one partial product of the squarer on folded tQ bit 3 (``fce_outlier_detector``)
     - Nothing. It differs only when the folded magnitude reaches 16,384. An unclipped sample has \|Q\| ≤ 7 and a shift of at most 4, so \|A_Q\| ≤ 2,048 × 28 = 57,344 and \|tQ\| ≤ 14,336. Every 4-bit value is a legal sample, so no input reaches the bit.
   * - 91 (control)
     - ``out_valid`` of the real-time aligner is not reset
     - Nothing. The flop keeps its value through a reset only until the first clk_smp edge, and it loads 0 there. On that edge the correlator and the first-pass writer are still held by the reset synchronizer, and ``out_last`` is cleared.

Attempts
--------

1. Resets with clk_smp stopped (run ``reset_stopped``, new). Each reset alone and all three together are applied with clk_smp stopped from before the assertion until after the release. The starting points are the middle of a segment with the aligner output valid, the first-pass CIR write (``cir_write`` high at the stop), refinement after a frame end, and random traffic. The first start word comes on the 17th clk_smp edge, and two frames follow each reset, checked against the model. A debug build outside the repository showed both lost-reset flops at 1 when the clock stopped.
2. ``patience`` raised from 4 to 16, in a copy of the sign-off configuration kept in the build folder. The proofs ran the same command (``dprove -r -m -j -F 2 -V 0 -A 8 -E 500``) and stopped at the same limit of 8 timeframes, so the draw and the verdicts were unchanged.
3. Short ends at the polarity word boundary (added to run ``errors``). Thirty short segments end by ``smp_eos`` or by a start word inside the open segment, over pulses 13 to 16 and 29 to 36, while the secure element keeps the polarity FIFO full. A checked frame follows them. The debug build saw the condition of mutant 11 (short end with pulse 15 of a word taken and the next word waiting) twice in the run.

The tool's line was the same after each attempt:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 150 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - s24d (before)
     - 11 runs
     - 25
     - 19
     - 1, 11, 17, 19, 31, 91
   * - attempt 1
     - 12 runs, ``reset_stopped`` added
     - 25
     - 19
     - unchanged
   * - attempt 2
     - as attempt 1, patience 16
     - 25
     - 19
     - unchanged
   * - attempt 3
     - 12 runs, short-end sweep in ``errors``
     - 25
     - 19
     - unchanged

In the final bench check (``--only lock,design,bench``, all 12 runs passed) ``reset_stopped`` took 1.43 s and ``errors`` 2.19 s, and the runs together took 12.2 s of simulation. Coverage after the changes stayed at 100% of lines (910 of 910) and 99.75% of branches (406 of 407).

The bar stays missed by one mutant after three attempts, so the miss stands in signoff/pending with each survivor's cause. Every survivor is either unreachable from the ports (1, 17, 19, 31, 91) or shows only as a one-cycle shift of ``sts_ready`` that the interface note leaves free (11).

Checks of the new runs
----------------------

The stopped-clock run was seen to fail once. In a copy of the RTL outside the repository, the write side of the polarity FIFO took its reset from the clk_smp synchronizer. ``reset_stopped`` then failed three times, once for each reset that clears the polarity FIFO, with ``0 polarity words taken with clk_smp stopped and sts_ready 0, expected 16 and 0``, while ``reset_smp``, ``reset_est``, ``reset_all`` and ``first_access`` still passed.

The four-state simulation (``make check-reset-x``) now runs a second case, with clk_smp stopped from time 0 through the reset and started 20 pclk cycles after the release. On the flow's current final netlist (``build/flow/fornacite_ce_final.v``) both cases passed. Control outputs were known from 228.1 ns with clk_smp running, and from 644.9 ns with it stopped (started at 577.2 ns). On a copy of that netlist with the reset pin of ``u_sample_fifo.write_gray[0]_reg`` tied high, the running case still passed and the stopped case failed:

.. code-block:: text

    644.9 ns synchronizers passed: sts_ready 1 res_valid x res_irq 0 apb_pready 0 apb_pslverr 0 scan_out 00000000
   2 unknown control output events
   BENCH FAIL
   the bench did not pass with clk_smp smp_stopped

The stopped-clock run also passed at gate level in s25c, where gatesim ran every bench run on the synthesized and the final netlist from three random starts and from all ones (24 of 24 items, ``final/test=reset_stopped`` among them). An earlier version of this record said gatesim had not run it, which was wrong.

Not checked: any start word earlier than the 17th edge after the clock starts, which the specification leaves undefined.
