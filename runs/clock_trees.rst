Clock trees, SRAM paths and the ECO rounds
==========================================

Layout run r24c closed with thin margins that the sign-off figures hid: clk_est skew grew from 0.284 ns at the tree stage to 0.520 ns on the final database, 4,035 skew padding buffers sat in the trees, and the worst setup path was an SRAM read with +0.014 ns. This record gives what we measured on r24c, the trials that followed, and what the flow now does. The trials were run from copies of the flow files outside the repository, each starting from a saved database of r24c or of the trial before it, at 4 to 8 threads. The closure run and its figures are in the closure record.

Why the trees drifted
---------------------

We timed every clock sink of r24c at three stages, slow corner, func mode, with the clocks SDC alone (the clock report's setting):

.. list-table:: r24c sink arrivals (ns)
   :header-rows: 1

   * - Stage
     - Parasitics
     - clk_smp spread
     - clk_est spread
     - clk_est latest
   * - tree (4_2_balance)
     - placement estimate
     - 0.192
     - 0.284
     - 2.243
   * - global route (5_1_grt)
     - global routes
     - 0.260
     - 0.613
     - 2.306
   * - final (6_final)
     - extraction, wire capacitance +12%
     - 0.266
     - 0.521
     - 2.172

The drift is already there after global route, so it comes from the routes and not from the extraction. The clock nets were routed like signals, 83.1% of their 207 mm on the crowded Metal2 and Metal3 (Metal2 37.8%, Metal3 45.3%, Metal4 11.5%, Metal5 5.4%, from the final DEF), and they took detours. On the path to ``u_sequencer.tap_word[15]_reg``, the latest sink, the net of ``clk_est_tree_level2_121`` was estimated at 0.065 pF and extracted at 0.178 pF, and the level-3 net above it at 0.113 and 0.249 pF. The padding had been sized on the estimates, so the branches that it had slowed down came out late, and those with long upper wires came out early.

A second cause showed once the trees were routed above Metal3. A tree buffer of r24c and its children could lie on opposite sides of an SRAM (``clk_est_tree_level2_12`` at y = 1,145 um drove a leaf buffer at y = 854 um, across side RAMs 0 and 1). Metal5 runs east to west and the SRAMs block Metal1 to Metal4, so such a net must go round the SRAM. In trial t25a that net was estimated at 0.072 pF and globally routed at 0.213 pF, and its leaf came 0.43 ns late.

The padding itself was the third. Of the 4,035 padding buffers (sg13g2_buf_2, 0.1 ns each), 2,883 sat in front of 1,361 gate copies, because a gate copy with four registers is faster than a leaf buffer with eight, and the level above the leaves mixed both kinds. The padding went on every early leaf driver one by one, up to four in series.

The flow's own tree builder
---------------------------

We ran ``clock_tree_synthesis`` on the placed database of r24c (3_4_repair), after the same controller placement, port buffers and gate copies, with the three root multiplexer outputs as ``-clk_nets``, sg13g2_buf_4, 8 and 16, clusters of at most 8 and 60 um, and 100 um between buffers. It treats the gate copies and the SRAM clock pins as macro sinks and builds a separate tree for them.

.. list-table:: Stock tree at the tree stage (scripts/clock_report.tcl, placement estimate)
   :header-rows: 1

   * - Trial
     - Setting
     - Skew clk_smp / clk_est (ns)
     - Worst insertion (ns)
     - Cells after the tree stage
   * - c1
     - macro sinks clustered at the default diameter (1,569 um)
     - 1.219 / 0.881
     - 3.714 (capture, clk_smp)
     - 42,181
   * - c2
     - macro sinks clustered within 60 um
     - 0.981 / 0.750
     - 3.483 (capture, clk_smp)
     - 42,452
   * - r24c
     - own tree
     - 0.192 / 0.284
     - 2.651 (shift, clk_est)
     - 46,291

The stock builder cannot serve these trees as it stands. Its step that balances the macro tree against the register tree found no timing path to the registers (CTS-0179 on 1,001 sinks) and inserted no delay buffer, so the gated branches arrived up to 1.2 ns after the others, and the paths went through 11 to 13 buffers. We kept our own tree and changed it as below.

What the flow does now
----------------------

- Clock nets are routed on Metal4 and Metal5 (``set_routing_layers -clock``), and every estimate of a clock wire uses the RC of those layers (``read_wire_rc`` in the flow's common procedures). The trees are then sized on the wires that they will get. On the r24c tree alone this cut the clk_est spread at global route from 0.613 to 0.433 ns (trial g1).
- The first four levels of each tree do not group nodes across an SRAM: a group whose outline reaches more than 5 um into an SRAM is split at its edges. A group centre that falls inside an SRAM moves to its nearest edge.
- The level above the leaves takes leaf buffers or gate copies, never both, so their difference is made up once on the branch.
- Padding goes in front of the highest tree buffer whose leaf drivers are all early, not in front of each leaf driver.
- The registers that capture SRAM outputs, and up to three gates between the pin and such a register, are placed beside their output pins after global placement.
- SRAM inputs that miss hold get delay cells (sg13g2_dlygate4sd3_1) beside the pin, after the fork, before the generic hold repair runs. In r24c the generic repair had put 260 SRAM delay cells on register outputs that also fed other logic.
- The clock report runs after global route too, and detailed routing starts only once it passes.
- The ECO on the routed database has a third round, functional again, for what the rerouted nets of the first two show. In trial t25a the two rounds left two SRAM read enables over the slew limit (0.616 ns against 0.595) and two nets over 300 fF, on a buffer that drives both side RAM 2 and segment bank 1, because the first round's repairs had split them. Sign-off's electrical check gave the same four pins.
- The gate copies keep at most four registers. With eight within 30 um, sg13g2_slgcp_1 would drive about 35 fF, which gives about 150 ps of typical slew in its Liberty, the specification's limit.

Trials
------

.. list-table:: Trials after r24c (slow corner; skew and insertion from scripts/clock_report.tcl, worst of the three modes)
   :header-rows: 1

   * - Trial
     - Change over the row above
     - Padding buffers
     - Skew at the tree stage (ns)
     - Skew at global route (ns)
     - Setup at global route clk_smp / clk_est (ns)
     - Cells at global route
   * - r24c
     - (the landed flow)
     - 4,035
     - 0.192 / 0.284
     - 0.260 / 0.613
     - +0.753 / +0.028
     - 46,739
   * - t25a
     - clock layers and RC, capture registers at the pins, SRAM hold at the pins, level 2 by kind, padding on branches
     - 428
     - 0.194 / 0.223
     - 0.206 / 0.583
     - +0.918 / +0.176
     - 42,729
   * - t25b
     - no group across an SRAM at levels 1 and 2
     - 434
     - 0.192 / 0.191
     - 0.204 / 0.367
     - +0.732 / +0.114
     - 42,674
   * - t25c
     - the same at levels 1 to 4
     - 138
     - 0.189 / 0.190
     - 0.202 / 0.206
     - +0.580 / +0.106
     - 42,349

Trial t25c reached global route with the clk_est skew at 0.206 ns against 0.190 at the tree stage, so the drift is gone. The trees have one more level (7 for the fast domains), and insertion at the tree stage is at most 2.146 ns, against 2.651 in r24c. Trial t25a was routed and signed off in part (``--only parasitics,slack,clocks,electrical``): setup +0.321 ns, hold +0.022 ns, clocks pass, and electrical failed on the four pins above, which led to the third ECO round.

The closure run
---------------

Run r25c is ``make signoff`` on a clean checkout of commit 7e24f01 (the flow of t25c with the third ECO round), with empty build and home folders, at 8 threads. It repeated t25c to global route figure for figure (clock report 0.202 / 0.206 ns). Its sign-off run is s25c (sign-off record).

.. list-table:: Clock skew and insertion by stage, r25c (scripts/clock_report.tcl, slow corner, worst mode for insertion)
   :header-rows: 1

   * - Stage
     - Parasitics
     - Skew clk_smp (ns)
     - Skew clk_est (ns)
     - Insertion (ns)
   * - tree (4_2_balance)
     - placement estimate, clock layers
     - 0.189
     - 0.190
     - 2.146
   * - global route (5_1_grt)
     - global routes
     - 0.202
     - 0.206
     - 2.206
   * - final (6_final)
     - extraction, wire capacitance +12%
     - 0.289
     - 0.394
     - 2.341

A drift of 0.19 ns for clk_est remains between global route and the final database. It sits on the long Metal5 trunks along the south SRAM row: the net of ``clk_est_tree_level4_0`` runs 1,769 um, 97% on Metal5, and carries 0.209 pF at global route and 0.356 pF extracted. Less its three buffer inputs, that is 0.091 fF/um against 0.174 fF/um, so the extraction gives Metal5 about 1.8 times the capacitance that the platform's RC table gives the estimates (0.086 fF/um). The capture registers of segment banks 2 and 3 below that trunk come 0.135 ns later than at global route, and the polarity FIFO's gate copies 0.07 ns earlier. Taking the estimates' layer capacitance from our extraction is the next change to the flow. It was not made in r25c.

Clock routing in r25c: 175 mm of clock wire, 59.6% on Metal4 and Metal5 (Metal2 19.2%, Metal3 21.2%, Metal4 25.9%, Metal5 33.7%). The stubs to the cell pins and some short leaf nets stay on the lower layers.

.. list-table:: Clock network in the workload power (scripts/clock_power.py on sign-off's power/instances.tsv, typical corner)
   :header-rows: 1

   * - Part
     - r24c / s24c (mW)
     - r25c / s25c (mW)
   * - tree buffers
     - 21.43 (1,206 cells)
     - 22.18 (1,227 cells)
   * - skew padding buffers
     - 13.09 (4,035 cells)
     - 0.52 (138 cells)
   * - clock gates
     - 4.50 (1,417 cells)
     - 4.50 (1,417 cells)
   * - port buffers, controllers, root multiplexers, scan_clk balance buffers
     - 0.12
     - 0.11
   * - clock network
     - 39.14 (55.7%)
     - 27.31 (46.7%)
   * - whole block
     - 70.33
     - 58.46

The repeaters that the resizer puts on long clock trunks are counted with the other logic there, since the table has no net names.

SRAM paths
----------

``make sram-paths`` reports each SRAM's worst read path, write setup path and write hold path under the func constraints on the final database, with the project's extraction (slow corner for setup, fast for hold, 5% derates).

.. list-table:: SRAM paths, slack in ns (r24c, and r25c)
   :header-rows: 1

   * - SRAM
     - Read setup
     - Write setup
     - Write hold
   * - segment bank 0
     - 0.594 / 0.716
     - 2.451 / 2.238
     - 0.067 / 0.061
   * - segment bank 1
     - 0.050 / 0.515
     - 2.064 / 2.278
     - 0.054 / 0.059
   * - segment bank 2
     - 0.014 / 0.632
     - 2.556 / 3.032
     - 0.050 / 0.054
   * - segment bank 3
     - 0.264 / 0.655
     - 2.498 / 2.729
     - 0.139 / 0.055
   * - side RAM 0
     - 1.920 / 1.954
     - 2.430 / 2.223
     - 0.160 / 0.095
   * - side RAM 1
     - 0.254 / 1.885
     - 2.818 / 2.853
     - 0.085 / 0.059
   * - side RAM 2
     - 1.655 / 1.800
     - 2.131 / 2.137
     - 0.143 / 0.074
   * - side RAM 3
     - 0.892 / 1.871
     - 2.543 / 2.550
     - 0.111 / 0.119
   * - CIR store A
     - 0.775 / 1.867
     - 5.079 / 5.650
     - 0.060 / 0.128
   * - CIR store B
     - 13.275 / 13.997
     - 5.682 / 6.353
     - 0.146 / 0.097

The reads now keep at least 0.515 ns, against the plan's 0.9 ns with the capture register at the pin; the rest goes to the wire from the DOUT pin to the register beside it, at the slow corner with 5% derate. Of the delay cells in the final netlist, those whose fan-out reaches an SRAM input and other logic too fell from 77 to 8, those that reach SRAM inputs alone rose from 250 to 319, and those on logic alone fell from 394 to 98. The write hold slack stays small by design, since the hold repair stops at its margin.

A trial of the calibrated capacitance
-------------------------------------

Long nets routed mostly on one layer in r25c give these capacitances in our extraction (nominal, nets over 200 um with 90% of their length on one layer): Metal2 0.122 fF/um (17 nets), Metal3 0.162 (99), Metal4 0.149 (60) and Metal5 0.177 fF/um (272 nets, 189 mm). The platform's table gives 0.169, 0.183, 0.166 and 0.086, so only Metal5 is far off. Trial t25e set Metal5 to 0.177 fF/um in every estimate and ran from the placed database of r25c to global route: 361 padding buffers, skew 0.187 / 0.236 ns at the tree stage and 0.199 / 0.253 ns at global route, insertion at most 2.402 ns, and clk_est setup at global route +0.033 ns against +0.106 in r25c. It was stopped before detailed routing, so its final skew is not known, and it is not in the release.
