Runs
====

One row per run that reached a stage and decided something. Timing is at the slow corner (slow_1p08V_125C) with 5% derates and the specification's uncertainty, clocks ideal before the tree. Cells exclude the ten macros. Hold, overflow and DRC are given once the stage that measures them has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Taps
     - Stage
     - WNS clk_smp / clk_est (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
     - Cells
     - Record
   * - p32
     - d76b3d6
     - 32
     - placement repair
     - +0.678 / +0.113
     - 0
     - not run
     - not run
     - not run
     - 679,770
     - 44,874 (38,300 synthesized)
     - window_taps.rst
   * - p24
     - d76b3d6, WINDOW_TAPS=24
     - 24
     - placement repair
     - +1.428 / +0.061
     - 0
     - not run
     - not run
     - not run
     - 602,992
     - 39,418 (33,323 synthesized)
     - window_taps.rst
   * - p24c
     - a21b3ca
     - 24
     - placement repair, chains stitched
     - +0.993 / +0.045
     - 0
     - not repaired before the tree
     - not run
     - not run
     - 590,932
     - 37,792 (33,293 synthesized)
     - placement.rst
   * - g24
     - working tree after 31d3e22
     - 24
     - global route
     - see placement.rst
     - 0
     - not recorded
     - 0
     - not run
     - not recorded
     - not recorded
     - placement.rst
   * - r24
     - flow files of d32c168
     - 24
     - routed, GDS, partial sign-off
     - func +0.124 (setup, sign-off)
     - see route.rst
     - func +0.007 fast; shift -0.040 fast
     - 0
     - 0 router markers, 0 antenna
     - not recorded
     - 44,637 (sign-off count)
     - route.rst
   * - r24c
     - daf84e2, clean checkout
     - 24
     - routed, two ECO rounds, GDS, full sign-off (s24c)
     - func +0.014 (setup, sign-off, slowest of all modes)
     - 0
     - +0.050 fast, all modes
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 736,002
     - 47,171 (33,283 synthesized)
     - closure.rst, signoff.rst
   * - c1
     - r24c placement, flow's own tree builder
     - 24
     - clock tree
     - not repaired
     - not recorded
     - not recorded
     - not run
     - not run
     - 693,906
     - 42,181
     - clock_trees.rst
   * - c2
     - as c1, macro sinks clustered within 60 um
     - 24
     - clock tree
     - not repaired
     - not recorded
     - not recorded
     - not run
     - not run
     - 703,479
     - 42,452
     - clock_trees.rst
   * - g1
     - r24c tree, clock nets on Metal4 and Metal5
     - 24
     - global route
     - +0.697 / -0.708 before repair
     - -3.150 before repair
     - -0.102 fast before repair
     - 0
     - not run
     - not recorded
     - not recorded
     - clock_trees.rst
   * - t25a
     - flow files of f767987 with the changes of clock_trees.rst, uncommitted
     - 24
     - routed, two ECO rounds, partial sign-off
     - +0.321 (sign-off, all modes)
     - 0
     - +0.022 (sign-off)
     - 0
     - 0 router markers, 0 antenna; 4 electrical misses
     - 694,569 at global route
     - 42,729 at global route
     - clock_trees.rst
   * - t25b
     - as t25a, no tree group across an SRAM at levels 1 and 2
     - 24
     - global route
     - +0.732 / +0.114
     - 0
     - +0.045 fast
     - 0
     - not run
     - 693,732
     - 42,674
     - clock_trees.rst
   * - t25c
     - as t25b, levels 1 to 4
     - 24
     - global route
     - +0.580 / +0.106
     - 0
     - +0.099 fast
     - 0
     - not run
     - 691,121
     - 42,349
     - clock_trees.rst
   * - r25c
     - 7e24f01, clean checkout beside the lock
     - 24
     - routed, three ECO rounds, GDS, full sign-off (s25c), release run (s25r)
     - +0.438 setup, func and capture; +0.364 recovery of ``rst_est_n`` in capture mode (sign-off)
     - 0
     - +0.054 fast, all modes
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 694,462
     - 42,835 (33,283 synthesized)
     - clock_trees.rst, signoff.rst, release.rst
   * - e26c
     - 0c51bba, clean checkout beside the lock (run c26), on r25c's 1.0 layout
     - 24
     - release 1.1 ECO on the routed database, GDS, full sign-off of the 1.1 configuration (s26e), release run (s26r)
     - +0.438 setup, func; +0.308 bound on ``rst_est_n`` into the capture-mode recovery checks (sign-off)
     - 0
     - +0.054 fast, all modes
     - 0 (incremental routes of 47 nets)
     - 0 router markers, 0 antenna, DRC and LVS clean (s26e)
     - 695,440
     - 42,872 (37 added to 1.0)
     - eco1.rst, controllers_1_1.rst
   * - b27
     - 8d9bfd3 with the scan balance fix, working copy
     - 24
     - routed, three ECO rounds, GDS; sign-off power only
     - +1.343 / +0.333 (flow's final report)
     - 0
     - +0.050 fast (flow's final report)
     - 0
     - not run
     - not recorded
     - 42,877
     - clock_power.rst
   * - t5, t6
     - working copies after 8d9bfd3, from b27's placed database
     - 24
     - tree stage and global route
     - +0.833 / +0.147 (t5), +0.684 / +0.174 (t6) at global route
     - 0
     - +0.100 fast (t5)
     - 0
     - not run
     - 672,932 (t5)
     - 42,254 (t5)
     - clock_power.rst
   * - c27, e28
     - 76d6a4c (c27, stopped in the ECO rounds); e28 reran the ECO rounds on c27's routed database with 8bea2e7
     - 24
     - routed, ECO rounds, final database; e28 sign-off in part and in full without ``--record``
     - -0.764 on the capture-mode bound on ``rst_est_n`` (e28 sign-off)
     - -9.32 (capture bound)
     - +0.042 fast
     - 0
     - DRC and LVS clean (e28)
     - 675,380
     - not recorded
     - clock_power.rst
   * - c29
     - 150b22e, clean checkout beside the lock
     - 24
     - routed, four ECO rounds, GDS, full sign-off (s29c), release run (s29r), own checks
     - +0.452 func; +0.246 bound on ``rst_est_n`` into the capture-mode recovery checks (sign-off)
     - 0
     - +0.047 fast, capture mode
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 675,400
     - 42,657
     - clock_power.rst, c29_signoff.txt
   * - c30 (2.0)
     - d91ea5b, clean checkout beside the lock
     - 24
     - release 2.0 rebuilt: routed, four ECO rounds, GDS, full sign-off (s30c), release run (s30r), own checks
     - +0.452 func; +0.246 capture-mode bound on ``rst_est_n`` (sign-off)
     - 0
     - +0.047 fast, capture mode
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 675,400
     - 42,657
     - c30_signoff.txt
   * - c30 (2.1)
     - d91ea5b, the same run
     - 24
     - ECO on 2.0's final database: insertion, reroute, four repair rounds, GDS, full sign-off (e30c), release run (e30r), own checks
     - +0.452 func; +0.246 capture-mode bound on ``rst_est_n`` (sign-off)
     - 0
     - +0.049 fast, capture mode
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 674,351
     - 42,589
     - eco2.rst, c30_signoff.txt
   * - t31 (3.0)
     - c64bfbe, working checkout
     - 24
     - merged 2.1 RTL with the kit-cell bypass; reset trees, repair by mode, tree sizing in its own session; stopped at global route
     - +0.670 / +0.063 at global route (estimate); +4.883 capture-mode reset bound
     - 0
     - +0.101 fast
     - 0
     - not routed
     - 680,141
     - 42,559
     - release3.rst
   * - t31 (3.0, routed)
     - 811622b, working checkout, from t31's global route
     - 24
     - routed, four ECO rounds (no reset-net change), GDS; preview sign-off run (-j 6) failed on the reset nets named like their buffers (parasitics, and the checks that read the final netlist)
     - +0.963 / +0.310 after the last round (flow, parasitics partial on the reset nets)
     - 0
     - +0.052 fast
     - 0
     - DRC, LVS and antenna clean in the preview run
     - 682,975
     - 43,043
     - release3.rst
   * - c31 (3.0)
     - 471e943, clean checkout beside the lock
     - 24
     - release 3.0 built from synthesis: reset trees, repair by mode, routed, four ECO rounds (no reset-net change), GDS, full sign-off (s31c), release run (s31r), own checks; ``make signoff`` exit 0
     - +0.198 capture mode, ``sts_valid`` to ``sts_ready_reg/D``; recovery +5.103 (sign-off)
     - 0
     - +0.052 fast, shift mode
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 682,975
     - 43,043
     - release3.rst, c31_signoff.txt, c31_reports.txt
   * - t32 (3.1)
     - working checkout, commits 0a91801 and 50cbdf7 before their final edits
     - 24
     - gated RTL, tree sizing with full delay updates, nine raised gates, read data strip, reset branch span; GDS; power-only sign-off run on the final database (41.729 mW)
     - +1.124 / +0.052 at global route (estimate); +1.460 / +0.309 final (flow)
     - 0
     - +0.053 fast (final, flow)
     - 0
     - 0 router markers, 0 antenna (flow)
     - 656,425 at global route
     - 40,439 at global route
     - release31.rst
   * - t33 (3.1)
     - working checkout, from t32's reset stage
     - 24
     - the polarity FIFO's sixteen gates raised as well; stopped at global route
     - +1.126 / +0.047 at global route (estimate)
     - 0
     - +0.100 fast
     - 0
     - not routed
     - 653,460
     - 40,422
     - release31.rst
   * - c32 (3.1)
     - 50cbdf7, clean checkout beside the lock
     - 24
     - release 3.1 built from synthesis, routed, four ECO rounds, GDS, full sign-off (s32c), release run (s32r), own checks; ``make signoff`` exit 0 in 83 min 28 s
     - +0.464 capture mode (sign-off)
     - 0
     - +0.049 fast, shift mode
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 656,976
     - 41,002
     - release31.rst, c32_signoff.txt, c32_reports.txt
   * - t34 (3.1, APB root)
     - e071898's controllers stage, working checkout, from c32's placed database
     - 24
     - APB root switch and pclk multiplexer at the median of the pclk sinks; routed, four ECO rounds, GDS; no sign-off run
     - +1.621 / +0.439 final (flow)
     - 0
     - +0.052 fast (final, flow)
     - 0
     - not run
     - not run
     - not run
     - release31.rst
   * - c35 (3.1, APB root)
     - e06eaa9, clean checkout beside the lock, THREADS=4
     - 24
     - stopped three times before an end: by a machine replacement, once during its recorded sign-off run, and once after c38's final database had met the drift aim; no figures kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - release311.rst
   * - t36 (3.1, clock trim)
     - working checkout, from c32's routed database
     - 24
     - first func ECO round with the clock trim (removed two clk_est padding buffers); stopped by a machine replacement before its final database
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - release311.rst
   * - c37 (3.1.1 candidate)
     - 6ad70c2, clean checkout beside the lock
     - 24
     - APB root and clock trim, built from synthesis, routed, four ECO rounds, GDS, full sign-off (s37c ``SIGNOFF PASS``, 29 passed); ``make clocks`` failed on clk_smp's drift (+0.145 ns); stopped during the release run
     - +0.378 capture mode (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 router markers, DRC and LVS clean
     - 657,223
     - 41,007
     - release311.rst
   * - t38 (3.1.1)
     - working checkout with 9b44a2d's tree stage, from c37's placed database, THREADS=4
     - 24
     - raised gates beside their buffers; tree stage to global route
     - +1.099 / +0.058 (global route)
     - 0
     - +0.100 fast (global route)
     - 0
     - not routed
     - not kept
     - not kept
     - release311.rst
   * - c38 (3.1.1)
     - 9b44a2d, clean checkout beside the lock
     - 24
     - release 3.1.1 built from synthesis, routed, four ECO rounds with the clock trim, GDS, full sign-off (s38c), release run (s38r), own checks; ``make signoff`` exit 0 in 100 min
     - +0.450 capture mode (sign-off)
     - 0
     - +0.048 fast
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 654,418
     - 40,579
     - release311.rst, c38_signoff.txt, c38_reports.txt
   * - c39 (3.1.2)
     - 47890e4, clean checkout beside the lock
     - 24
     - release 3.1.2 (read data scan load behind a buffer) built from synthesis, routed, four ECO rounds with the clock trim, GDS, full sign-off (s39c), release run (s39r), own checks
     - +0.454 capture mode (sign-off)
     - 0
     - +0.051 fast
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 654,568
     - 40,623
     - release311.rst, c39_signoff.txt
   * - c40
     - 382f726, clean checkout beside the lock
     - 24
     - release 3.2 RTL (configuration copy, held frames, OVERRUN counts) built from synthesis, routed, four ECO rounds, GDS, full sign-off (s40c PASS), release run (s40r PASS), own checks: ``make clocks`` (clk_smp drift +0.106 ns) and ``make check-exit-hold`` failed, exit 2
     - +0.211 func mode (sign-off)
     - 0
     - +0.043 fast
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 653,808
     - 40,565
     - release32.rst
   * - c41
     - afec0ff, clean checkout beside the lock
     - 24
     - stopped before its ECO rounds once trial t41 had shown the drift of afec0ff's lift still over 0.08 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - release32.rst
   * - t41
     - afec0ff, then ff469e2
     - 24
     - c40's routed database through the four ECO rounds and the final stage at THREADS=4, twice: clk_smp final skew 0.280 ns (drift +0.085 ns), then 0.272 ns (+0.077 ns)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - release32.rst
   * - c42 (3.2)
     - ff469e2, clean checkout beside the lock
     - 24
     - release 3.2 built from synthesis, routed, four ECO rounds with the early-branch lift and the clock trim, GDS, full sign-off (s42c), release run (s42r), own checks, exit 0
     - +0.207 func and capture mode (sign-off)
     - 0
     - +0.045 fast
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 653,895
     - 40,578
     - release32.rst, c42_signoff.txt
   * - c43
     - 7475fe6, clean checkout beside the lock
     - 24
     - first form of the 3.3 configuration copy built from synthesis, routed, four ECO rounds, GDS, full sign-off (s43c PASS); own check ``make clocks`` failed (clk_est drift +0.100 ns, capture tree-stage insertion 2.834 ns); stopped in its release run once a review had found faults in that RTL
     - +0.304 (sign-off)
     - 0
     - +0.053
     - 0
     - 0 router markers, DRC and LVS clean
     - 659,714
     - 40,877
     - release33.rst
   * - t43
     - a5b6a4d
     - 24
     - c43's capture-round database through a last func ECO round that trims again, at THREADS=4: clk_est skew 0.309 to 0.286 ns (drift +0.077 ns); not built further
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - release33.rst
   * - c44 (3.3)
     - c8bfc3a, clean checkout beside the lock
     - 24
     - release 3.3 built from synthesis, routed, four ECO rounds, GDS, full sign-off (s44c), release run (s44r), own checks, exit 0 after 118 min
     - +0.289 func and capture mode (sign-off)
     - 0
     - +0.042 fast
     - 0
     - 0 router markers, 0 antenna, DRC and LVS clean
     - 661,723
     - 40,787
     - release33.rst, c44_signoff.txt
   * - c45
     - a5b6a4d, clean checkout beside the lock, THREADS=7
     - 24
     - stopped in its sign-off once c44's ``make clocks`` had passed; its last func round trimmed 6 clk_smp and no clk_est padding buffers
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - release33.rst
   * - c48
     - ca13326 (documents after c8bfc3a), fresh build folder, THREADS=8
     - 24
     - release 3.3's layout rebuilt to GDS (``make gds``, 55 min); the GDS antenna check (``scripts/antenna_gds.sh``) fails on two SRAM gates at 231.1 and 230.0, and ``scripts/check_macro_diodes.tcl`` finds 3,045 of 3,080 SRAM pins without a diode within 30 um
     - +0.893 / +0.289 (final stage report)
     - 0
     - not read
     - 0
     - 0 router markers; GDS antenna check failed
     - not read
     - not read
     - release34.rst, antenna_c48.rpt
   * - c50
     - 0670a38, clean checkout beside the lock
     - 24
     - first form of the SRAM diodes; stopped after global route with 18 SRAM pins without a diode within 30 um
     - +0.230 / +0.019 (global route, after repair)
     - 0
     - not read
     - 0
     - not run
     - not read
     - not read
     - release34.rst
   * - c51 (3.4)
     - 29a7537, clean checkout beside the lock
     - 24
     - release 3.4 built from synthesis, routed, four ECO rounds, GDS, full sign-off (s51c) with the GDS antenna check beside it, release run (s51r), own checks, exit 0 after 105 min
     - +0.435 capture mode, +0.467 func mode (sign-off)
     - 0
     - +0.035 fast
     - 0
     - 0 router markers, DRC and LVS clean; GDS antenna check passed, one gate standing at 201.7
     - 676,631
     - 43,488
     - release34.rst, c51_signoff.txt, antenna_c51.rpt
