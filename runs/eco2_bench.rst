Release 2.1: testbench cases for the record and read-data fixes
===============================================================

The release 2.1 cases are in ``eco/tb.patch``, which ``make eco-tree`` applies to the top testbench in the copy under build/eco/tree, so ``tb/fornacite_ce_tb.sv`` stays equal to the locked copy. They check the rules for records across ``rst_smp_n`` of the specification (Resets, Records across resets) and the read data rule of the interface note (APB port). The bench keeps its 12 runs and their plusargs, so ``eco/design.json`` is unchanged. Expected records come from the bench's own scoreboard: the model's cases in tests/cases for records with a CIR, and the flags alone for records without one.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What is checked
   * - Start word sweep
     - ``reset_smp``
     - ``rst_smp_n`` asserted 0.3 clk_smp periods after edge 0 to 39 of a CLEAN segment's start word, one segment per edge. Every start word's clk_smp edge is followed by a clk_est edge 3.4 ns later, a phase chosen so that no reset up to edge 20 lies within 0.5 ns of a clk_est edge. The records must change once, from none to exactly one ABORTED record, at an edge from 3 to 16, with FRAME numbers gapless and OVERRUN at 0. A checked CLEAN frame (record, CIR and LAST_SLOT) follows every segment without a record, the first with one and every eighth.
   * - Last word sweep
     - ``reset_smp``
     - ``rst_smp_n`` after each clk_smp edge from the last word of a full CLEAN segment to K + 12 edges later (37 segments at K = 24). The first-pass CIR is read from CIR store A about K + 9 edges after the last word, and every step must give exactly one ABORTED record. The existing steps of the pass-0 scan and the drain continue from there.
   * - Waiting starts
     - ``reset_smp``
     - ``res_ready`` held low behind the ABORTED record of a segment that ``rst_smp_n`` ended, then ten plans: two and three resets with no segment between, with segments between, with segments and resets mixed, a segment ended before its third word, and four and five starts behind the oldest. The bench works out the records and the OVERRUN count by the rules (the oldest and up to three starts wait, a further start takes the newest one's place and counts one overrun), checks OVERRUN while the record waits, and then checks the record stream, the CIRs and a following frame.
   * - Back-to-back reads
     - ``apb``
     - 64 reads queued together after four frames have written every CIR store B slot: 32 CIR reads over all four slots (two of them past the window), 32 register and unmapped reads, with every order of register and CIR read. ``apb_prdata`` is taken only in the cycle with ``apb_pready`` high, and the wait states are checked as before.

The start word sweep finds the point at edge 9 at K = 24 (``reset after clk_smp edge 9 or later of the start word gives an ABORTED record, earlier none``) with seeds 1, 2, 3 and 5.

Pass on the patched RTL
-----------------------

``signoff run signoff/fornacite_ce_eco2.toml --only lock,design,bench --out build/signoff/h1_bench``:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 38 s
    SIGNOFF PARTIAL fornacite_ce_eco2 (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

The report gives 16.9 s of simulation for the 12 runs, 6.4 s of it in ``reset_smp``. The machine carried other work, and the same command gave 22.3 s at a higher load. For a fair comparison, the table below was measured one run after the other, the 2.0 bench and the new one alternating, with the same Verilator build settings as the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Before (s)
     - After (s)
   * - ``workload``
     - 471 us
     - 0.57
     - 0.62
   * - ``passes``
     - 512 us
     - 0.60
     - 0.66
   * - ``window``
     - 182 us
     - 0.22
     - 0.24
   * - ``reset_smp``
     - about 2.5 ms, now 5.0 ms
     - 2.76
     - 6.93
   * - ``reset_est``
     - 687 us
     - 0.76
     - 0.84
   * - ``reset_apb``
     - 1.0 ms
     - 1.31
     - 1.44
   * - ``reset_all +seed=7``
     - 554 us
     - 0.63
     - 0.68
   * - ``reset_all +seed=11``
     - 555 us
     - 0.63
     - 0.71
   * - ``reset_stopped``
     - 901 us
     - 1.03
     - 1.09
   * - ``first_access``
     - 325 us
     - 0.37
     - 0.40
   * - ``errors``
     - 2.0 ms
     - 1.75
     - 2.00
   * - ``apb``
     - 493 us, now 464 us (the interrupt clear trials draw another number of tries)
     - 0.58
     - 0.59
   * - Total
     -
     - 11.2
     - 16.2

The last word sweep takes 1.3 ms of the added time, the start word sweep 0.6 ms and the waiting starts 0.5 ms. The watchdog of ``reset_smp`` was raised from 3 ms to 6.5 ms, and every other run keeps 3 ms. A first version waited on a task argument (``wait (smp_word >= words)``), and that alone made every run of the Verilator build about twice as slow, including runs that never reach it. The word count is now polled on the falling edges of clk_smp.

Failures on 2.0's RTL
---------------------

The 2.0 RTL was put into the copy by emptying ``eco/rtl.patch`` for the run and restoring it afterwards:

.. code-block:: text

    : > eco/rtl.patch && make eco-tree
    signoff run signoff/fornacite_ce_eco2.toml --only lock,design,bench --out build/signoff/h1_bench20

It ends ``FAIL bench 17 of 18 items passed, 41 s`` with ``fail run/test=reset_smp``, 41 errors in that run, and the other 11 runs pass. The lines of the first failing plan:

.. code-block:: text

    reset_smp: two resets with a segment between, then a complete segment
    ERROR at 4494670.978 ns: segment 162 (error) record word 0 is 950100c1, expected 95000010
    ERROR at 4494670.978 ns: segment 162 (error) record word 1 is 00000304, expected 00000000
    ERROR at 4693882.747 ns: record of segment 163 never arrives

The second segment's start clears the first one's abort, so the first segment's ABORTED record is lost and the second segment's CLEAN record takes its place. Every plan with a segment after a waiting aborted start fails the same way:

.. code-block:: text

    reset_smp: three resets with segments between, then a complete segment
    ERROR at 4774635.040 ns: segment 166 (error) record word 0 is 980300c1, expected 98000010
    ERROR at 4973846.809 ns: record of segment 167 never arrives
    reset_smp: a waiting start and two more resets, then a one-word segment
    ERROR at 5019854.656 ns: segment 171 (error) record word 0 is 9b000004, expected 9b000010
    ERROR at 5219774.815 ns: record of segment 172 never arrives
    reset_smp: three resets with segments and resets between
    ERROR at 5468136.349 ns: record of segment 176 never arrives
    reset_smp: a segment ended before its first entry, two after it, then a complete segment
    ERROR at 5549830.384 ns: segment 180 (error) record word 0 is a10300c1, expected a1000010
    ERROR at 5749042.153 ns: record of segment 181 never arrives
    reset_smp: four starts behind the oldest
    ERROR at 5801065.928 ns: read of 00c gives 00000001, expected 00000100 (mask 0000ff00)
    ERROR at 5801150.488 ns: segment 185 (error) record word 0 is a4000004, expected a4000010
    ERROR at 6001070.647 ns: record of segment 186 never arrives
    reset_smp: five starts behind the oldest, and one ended before its first entry
    ERROR at 6089450.156 ns: read of 00c gives 00000001, expected 00000200 (mask 0000ff00)
    ERROR at 6090240.280 ns: segment 192 (error) record word 0 is a70200c1, expected a7000010
    ERROR at 6289452.049 ns: record of segment 193 never arrives

After each failing plan the bench's CIR slot count is one behind the design's, so the checked frame that closes the plan also reports its SLOT field and LAST_SLOT (for example ``segment 164 (clean) record word 0 is 960200c1, expected 960100c1``). Those lines follow from the lost record.

Cases that pass on 2.0
~~~~~~~~~~~~~~~~~~~~~~

These cases pass on 2.0's RTL, because 2.0 already behaves as the rules say there:

- The start word sweep. 2.0 also owes a record only once the first entry has been taken in clk_est, and finds the same point (edge 9).
- The last word sweep. 2.0 sends ABORTED before the CIR store B write.
- The plans with two and three resets and no segment between. 2.0 marks a start aborted with a flag, so a second reset adds nothing.
- Two resets with a segment between and no further segment, which the existing case "a second rst_smp_n while a new segment waits behind an aborted record" already covered.
- The back-to-back reads. At the ports 2.0 and 2.1 give the same read data while ``apb_pready`` is high.

Each of them was shown to fail on a broken copy of the 2.1 RTL under build/h1, built with the sign-off command's Verilator line and the patched bench:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Change
     - New case that fails
     - Existing checks
   * - late point
     - ``fce_sequencer``: an abort within 24 clk_est cycles of the start goes back to IDLE with no record
     - start word sweep: ``first reset owed a record is after start word edge 33, expected 3 to 16``
     - pass
   * - first pass
     - ``fce_sequencer``: the first-pass wait ignores the abort and ends by time-out
     - last word sweep, every step from segment 124 on: ``segment 124 (error) record word 0 is 6f000030, expected 6f000010``
     - the pass-0 sweep fails as well (segments 21 to 38)
   * - counting resets
     - ``fce_sequencer``: each ``rst_smp_n`` while an aborted record or start waits adds an aborted start
     - two resets with no segment between: ``unexpected record 8f000010 00000000 00000000 00000000``; three resets: ``unexpected record 92000010``, ``unexpected record 93000010``
     - the waiting-segment case fails as well (``unexpected record 39000010``)
   * - late read data
     - ``fce_apb_regs``: the read data register takes CIR store B's word one pclk edge late
     - back-to-back reads, 30 of the 32 CIR reads: ``back-to-back read 0 of 800 gives 00000000, expected ffceffd4``
     - every CIR check fails first (242 errors)

The late read data lines were taken from a scratch copy of the bench whose only change prints up to 1,000 errors instead of 40, because the existing CIR checks fill the first 40. No read data fault was found in this design that back-to-back reads show and spaced reads do not, so on this RTL the back-to-back case adds the orders of transfers rather than new detection.

Model
-----

The Python model computes a frame's passes and record words from one segment. It has no resets and no record stream, so none of these rules applies to it, and it was left unchanged (``python3 -m pytest -q model``: 68 passed).

Not run and open
----------------

- Gate simulation, coverage and mutants of the ECO configuration were not run with the new bench. They repeat every run, and ``reset_smp`` now takes about 2.5 times as long as before.
- The point of the first rule is not visible at the ports. The bench finds it and bounds it to edges 3 to 16 of the start word. Edge 3 follows from the first entry needing the third word, and 16 is the bench's margin for the sample FIFO crossing, not a figure of the specification. A point anywhere in that range passes.
- Inside a segment, from edge 40 to the last word, the reset is placed only at words 300, 2,048 and 3,900 as before, not on every edge.
- In every plan ``res_ready`` stays low until all its starts have arrived. Records taken while further starts arrive are met only in the random traffic of ``reset_all``, where the scoreboard is off.
