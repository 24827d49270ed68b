Window size from the first placements
=====================================

The plan sizes the block at about 31,000 placed cells and lets WINDOW_TAPS (24, 32, 40 or 48) move it toward that figure. We counted cells at the first synthesis and after the first placement and repair, at 32 taps and at 24, with the flow and RTL of commit d76b3d6 (the 24-tap run set WINDOW_TAPS=24 in the environment of ``make placed``).

.. list-table::
   :header-rows: 1

   * - Taps
     - Synthesized cells
     - Placed cells
     - Cell area (um²)
     - Core (um)
     - Start utilization
     - WNS clk_smp / clk_est (ns)
   * - 32
     - 38,300
     - 44,874
     - 679,770
     - 2,233 x 1,489
     - 51.96%
     - +0.678 / +0.113
   * - 24
     - 33,323
     - 39,418
     - 602,992
     - 2,185 x 1,459
     - 51.90%
     - +1.428 / +0.061

Eight taps cost about 5,000 synthesized and 5,450 placed cells, not the 3,000 of the plan, because each of the two correlators grows by about 2,500 cells per eight taps. Both runs are over the planned size. The largest differences from the plan's table are the correlators (about 8,000 cells each at 24 taps against 6,000 planned at 32), the detector with the energy unit and weight reduction (about 6,700 against 3,350), and about 1,900 tie cells, one on every constant macro input, that the plan did not count.

We set WINDOW_TAPS to 24, the size nearest 31,000 placed cells. The tie cells are to be shared by neighbouring macro pins within the fanout limit of 8, which should remove about 1,600 more. The clock trees and hold repair will add to the count again, so the final placed figure is taken from the routed run.

Not done in these runs: clock trees, hold, global route. The figures come from build/flow/reports/repair_slack.rpt and the repair log of each run.
