Placement and global route at 24 taps
=====================================

Run p24c is the flow of commit a21b3ca, run from a clean clone with ``make placed check-floorplan early THREADS=8`` (3 minutes 20 seconds from synthesis). It is the run that CI repeats.

Placement
---------

The floorplan is the plan's: segment banks in north and south rows with their pins toward the centre, side stores in back-to-back pairs at the west and east ends, CIR store A west and CIR store B east of the centre, and the keep-out centred on the south edge (runs/layout_placed.png, written by scripts/layout_picture.py). The core is 2,184.5 x 1,459.1 um, and the start utilization is 51.89% against the 52% target. The floorplan check passes 37 of 37 items.

.. list-table:: Slow corner after placement repair, ideal clocks (build/flow/reports/repair_slack.rpt)
   :header-rows: 1

   * - Group
     - WNS (ns)
     - TNS (ns)
     - Endpoints
   * - clk_smp
     - +0.993
     - 0
     - 4,334
   * - clk_est
     - +0.045
     - 0
     - 6,050
   * - pclk
     - +7.032
     - 0
     - 265
   * - crossings (set_max_delay)
     - +3.496
     - 0
     - 224

The worst clk_est path is the read of segment bank 1 into its capture register (7.665 ns of arrival), which the plan expected to bind. The worst clk_smp path starts at ``smp_sos`` with its 3.2 ns input budget. Hold is not repaired at this stage, because it is repaired after the clock tree.

Placed cells are 37,792 (590,932 um² without macros), against 39,418 in run p24 before the tie cells were shared by neighbouring macro pins. The first early sign-off on this database failed ``constrained``: after stitching, ``scan_in`` reached the first flop of each chain from scan_clk into the functional clocks with no bound in func and capture mode. Every chain head now takes ``scan_in`` through a gate with ``scan_en``, and the same check then passes (lock and placement not applicable in the clone, constrained 26 of 26, sdc 35 of 35, exceptions 3 of 3).

Global route
------------

Global route of the same floorplan, with the clock trees built, had no overflow (build/flow/reports/global_route.rpt, runs/congestion_global_route.png, written by flow/grt.tcl):

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          189751         77795           41.00%             0 /  0 /  0
  Metal3          333258        138114           41.44%             0 /  0 /  0
  Metal4          475961         58287           12.25%             0 /  0 /  0
  Metal5          577180         75750           13.12%             0 /  0 /  0
  Total          1576150        349946           22.20%             0 /  0 /  0

The map shows no hot spot at the macro channels, which answers the concern that side stores facing one narrow channel would not route. Run g24 used the flow's working files between commits 31d3e22 and a21b3ca, so its cell count and area are not recorded here.

Not done yet: detailed routing converged to about 25 violations in its first attempt and is being reworked (macro pin edges that sit on a row boundary), so hold, DRC and sign-off timing on extracted parasitics are still open.
