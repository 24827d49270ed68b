First routed run at 24 taps
===========================

Run r24 took the design from synthesis to GDS with the flow files that commit d32c168 holds (the floorplan check change in that commit came after the run and does not touch the layout). The chain took about 22 minutes at 8 threads, 13 of them in detailed routing with two antenna rounds.

Cause and fix
-------------

The first detailed routes stalled at about 25 markers, all at macro pins. Where a macro's pin edge lay on a row boundary, the supply via stacks of that rail stood right in front of the pins on Metal2. Every macro is now shifted by at most half a row, away from its channel, so that its pin edge lies mid-row, and detailed routing then ends with no marker. One net driving scan_en to about 5,700 pins slowed routing and antenna repair, so it now gets a buffer tree. The stock tree builder gave 1.0 to 1.6 ns of skew and 3.6 to 4.9 ns of insertion, so the trees are built by script: each clock gate is copied into clusters of at most four nearby registers, the tree is built from clusters of at most eight, and 2,161 buffers balance the leaves that the clock reaches early.

.. list-table:: Cells by stage
   :header-rows: 1

   * - Stage
     - Cells
   * - synthesis
     - 33,293
   * - placement
     - 38,956
   * - tie sharing (1,908 ties to 363)
     - 37,411
   * - repair
     - 38,799
   * - clock tree
     - 43,595
   * - final
     - 44,637

Results
-------

- Global route: no overflow (Metal2 43.1%, Metal3 44.0%, Metal4 13.6%, Metal5 14.1%). Detailed route: 0 markers. Antenna repair: 197, then 10, then 0 nets.
- Clock report at the tree stage (scripts/clock_report.tcl, placement parasitics): skew 0.31 ns (clk_smp) and 0.35 ns (clk_est), insertion 2.24 to 2.77 ns over func, shift and capture. On the final database the same script reads lower insertion than sign-off's mean arrivals (2.19 ns func and 2.49 ns capture for clk_smp), so its in-session extraction is taken to miss part of the clock wiring, and its final figures are not used.
- ``signoff run --only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``: 10 checks pass, 3 fail.

.. list-table:: Sign-off slack (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - func
     - +0.124
     - +0.122
     - +0.007
   * - capture
     - +0.124
     - +0.122
     - +0.007
   * - shift
     - +3.63
     - -0.018
     - -0.040

The three failures, with their causes:

- slack: shift-mode hold from ``u_apb_regs.win_start[3]`` to ``u_segment_control.frame_win_start[3]`` misses by 18 to 40 ps. Shift mode times this crossing on scan_clk, and the shift hold repair runs before global route, so it has to be repeated on global-route parasitics.
- clocks: clock slew at the typical corner reaches 164 ps against 150 ps on 12 sample FIFO storage flops behind gate copies.
- electrical: slow-corner slew on 10 SRAM ``A_DIN`` pins reaches 0.713 ns against 0.595 ns, and 10 repair buffers drive up to 357 fF against 300 fF.

Not run: crossings, equivalence, gate-level simulation, power, IR drop, DRC and LVS. The skew-balancing buffers and gate copies add about 3,000 cells.
