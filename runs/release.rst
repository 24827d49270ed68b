Release 1.0
===========

Release 1.0 is the layout of commit 7e24f01 at 24 taps. We made it in three runs on one clean checkout of the repository, placed beside the lock so that the lock and the outline goal are compared, with an empty home folder and 8 threads.

- Run r25c and sign-off run s25c: ``make signoff`` on commit 7e24f01 rebuilt the layout from synthesis to GDS in 35 minutes, ran ``signoff run signoff/fornacite_ce.toml --record`` and every own check, and ended with exit 0 after 63 minutes (sign-off record, run s25c).
- The recorded figures (runs/signoff.csv) and the layout pictures were committed as 7bb1cca, and the checkout was brought to that commit. Its flow files equal those of 7e24f01, so ``make`` found nothing to rebuild.
- Run s25r: ``signoff run signoff/fornacite_ce.toml --release`` on the same build, with the release bars, under which a pending row does not hold a check open. It took 695 s.
- ``make views`` on the same build wrote the hand-off views and read them back (hand-off views record, r25c).

Verdicts
--------

.. code-block:: text

   s25c  SIGNOFF OPEN fornacite_ce (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
         levels, faults, record
   s25r  SIGNOFF FAIL fornacite_ce (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt,
         levels, faults
         FAIL  mutants      1 of 2 items passed
               fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
         PASS  record       16 of 16 items passed

The release run differs from s25c only in its bars. Every check but mutants passed in both, and the release run's record check found every figure within 2% of the committed s25c figures. The mutant score is the one miss: the bar has been missed by one mutant after three well-founded attempts (mutant record), so it stands in signoff/pending with its figure and the cause of each survivor, and the block is not signed off.

Figures of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - setup, slow corner, every mode
     - +0.438 ns (read pipeline); +0.364 ns recovery of ``rst_est_n`` in capture mode
     - s25c, s25r
   * - hold, every corner and mode
     - +0.054 ns (SRAM data input, fast corner)
     - s25c, s25r
   * - clock skew and insertion, final database
     - 0.289 ns (clk_smp), 0.394 ns (clk_est); at most 2.341 ns
     - r25c ``make clocks``
   * - clock slew at typical
     - 105.9 ps
     - s25c
   * - static IR drop
     - 0.077% VDD, 0.091% VSS
     - s25c
   * - power, workload at typical
     - 58.46 mW, clock network 27.31 mW
     - s25c
   * - placed cells, cell area
     - 42,835, 694,462 um²
     - s25c
   * - die
     - 2,204.64 x 1,481.76 um, 3,266,747 um² (goal at most 3,270,000)
     - s25c
   * - DRC, LVS, antennas
     - clean (862 rules); clean; 0
     - s25c, s25r
   * - coverage
     - 100% of lines, 99.75% of branches
     - s25c, s25r
   * - mutants
     - 25 of 30 (bar 26), control 19 of 20
     - s25c, s25r

What the release leaves open is listed in the README with its best figure and cause.
