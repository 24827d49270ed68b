Design review
=============

The plan was reviewed before design work by reviewers with no part in it, who had only the requirements and the plan. Each finding below was shown with a failing case, and the specification now carries its fix. A second reading of the plan added findings 14 to 17. The last column names the test or run that covers the finding, and says so where none has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The store held 16,384 samples counted from WIN_START, so WIN_START = 120 left only 16,264 samples before ``smp_eos``. Every frame was short, or the first-pass CIR landed 68 cycles after the last sample against a budget of 48.
     - high
     - The store holds the segment as delivered. Tap k sums only the pulses whose sample W + 8p + k lies inside the segment, W runs from 0 to 255, and latency and the clk_smp run-on count from ``smp_eos``.
     - bench run ``window`` (W = 0 and 255), other runs at mid W; own builds at K = 24 and 48 (``make check-bench-sizes``); first-pass latency bench (``make check-first-pass``)
   * - 2
     - ``rst_smp_n`` at pulse 1,000 flushed polarity words 63 to 78 while the secure element went on from word 79, so every later segment was 49 words off with no error. A dropped or short segment did the same.
     - high
     - Words are counted per segment and word 0 is marked. The sample side consumes 128 words for every segment, discarding those of ended, dropped and ignored segments. Either fast reset clears the count and the FIFO, and the secure element restarts at word 0 of the next segment. A missing or misplaced word 0 is an underrun.
     - bench runs ``reset_smp``, ``reset_est`` and ``errors``, each followed by frames checked against the model
   * - 3
     - ``rst_est_n`` alone after three frames cleared the receiver's toggle and slot count but not the writer's, giving a phantom first-pass done and then every frame refined from an old CIR. ``presetn`` alone raised a phantom interrupt.
     - high
     - All state shared between two domains is reset by either domain's reset, synchronized into each side.
     - bench runs ``reset_smp``, ``reset_est``, ``reset_apb`` and ``reset_all``
   * - 4
     - Pass 0 squared the 16-bit stored taps, and the refinement passes the 18-bit accumulators, against one threshold. A sidelobe at 3T read as 0.19T in pass 0 and was missed.
     - medium
     - The detector always works on stored 16-bit taps.
     - model test (refinement pass with no reduction equals pass 0); bench case ``noclip_hits`` in run ``passes``
   * - 5
     - The CIR store B busy mark was one-way. pclk could see it up to 62.5 ns after the writes began, so an APB read in that window collided with a write.
     - medium
     - Four-phase handshake: the slot is written only after the APB side has marked it busy with no read of it in progress, and the record follows only after the release is acknowledged.
     - bench run ``apb`` (reads of the slot in each pclk phase around the busy and release edges)
   * - 6
     - ``res_irq`` came from a pclk register but was timed with the clk_est port budget, leaving 0.117 ns.
     - medium
     - ``res_irq`` is a clk_est register, and its enable and clear cross from pclk.
     - sign-off timing in func mode on the routed design, run s25c (output setup and hold met on every port, ``res_irq`` included; the worst output hold of the block is +0.134 ns at the fast corner, on ``apb_pslverr``)
   * - 7
     - Clearing and setting EN during a segment, with new WIN_START and THR_SCALE, reloaded the configuration in both domains mid-frame.
     - medium
     - Configuration writes need EN at 0 and BUSY at 0, and the frame uses the copy taken at its start word.
     - bench run ``apb`` (configuration writes during a frame give PSLVERR and the frame matches the model)
   * - 8
     - A planned 0.3 ns lead of the SRAM clocks plus the register spread gave 0.65 ns of skew against 0.6 ns. Without the lead, DIN hold at slow needs about 1.0 ns, more than one delay cell.
     - medium
     - No planned lead, skew measured over every sink including the macro clock pins, about two delay cells per driven macro input.
     - skew and insertion script in every mode with the SRAM clock pins among the sinks, run r25c: skew at most 0.394 ns (clk_est) on the final database; sign-off hold at slow and fast in every mode, run s25c: worst +0.054 ns at an SRAM ``A_DIN`` pin, fast corner
   * - 9
     - Side stores facing one 40 um channel brought 158 to 226 nets and 290 cells into about 128 usable tracks, and ten SRAMs with 40 um channels failed global route.
     - medium
     - Side stores in back-to-back pairs, the upper one facing a 140 um north capture channel, at least 80 um between facing macro edges.
     - global route with no overflow and its congestion map (run record Placement and global route at 24 taps)
   * - 10
     - scan_clk from the north gap to controller A in the west band added up to about 3.2 ns of clk_smp insertion in shift mode.
     - medium-low
     - scan_clk enters at the west end of the north edge, controller A sits at the north-east corner of the clk_smp logic, trunks on wide upper metal, insertion measured in every mode at the tree stage.
     - skew and insertion script in shift mode, run r25c: clk_smp insertion 2.180 ns on the final database against 3.0 ns (2.015 ns at the tree stage)
   * - 11
     - The core sized at 52% on the netlist before scan read 54.5% once the flops became scan flops.
     - low
     - Starting utilization counts the cell area after the scan swap.
     - floorplan target script in CI (``make check-floorplan``)
   * - 12
     - In capture mode the APB registers run on scan_clk, so ``apb_*`` budgets against pclk timed the wrong edges.
     - low
     - The capture constraints write the ``apb_*`` budgets against scan_clk.
     - sign-off timing in capture mode on the routed design, run s25c (setup and hold met in capture mode, ``apb_*`` budgets against scan_clk)
   * - 13
     - The locked cell ceiling is twice the planned size, so a netlist of 93,000 cells would pass the size check.
     - medium-low
     - None: 31,000 placed cells is an estimate, not a limit. The placed count is held near it by WINDOW_TAPS and reported in the run records.
     - cell counts at synthesis and placement in the run records
   * - 14
     - A reset of one fast domain left the secure element in mid-segment while the block restarted its word count, so every later segment was offset by the words already delivered, with the first-word mark in place and no underrun.
     - high
     - Either fast-domain reset clears the word count and the polarity FIFO, and the integration requires the secure element to restart at word 0 of the next segment with it.
     - bench runs ``reset_smp`` and ``reset_est`` (the bench's secure element restarts as required); integration notes
   * - 15
     - Polarity words queued for a dropped segment, or all 128 words of a segment that arrived while EN was 0, were used by the next segment.
     - high
     - The sample side consumes 128 words for every segment that the sample port delivers, and discards those of dropped, ignored and ended segments.
     - bench run ``errors`` (overrun followed by a checked frame) and run ``first_access`` (a segment ignored while EN is 0, then a checked frame)
   * - 16
     - ``presetn`` during the CIR store B handshake cleared the request on both ends while the sequencer waited for an acknowledge, or split a CIR between two slots.
     - high
     - If the APB side is reset before the release is acknowledged, the sequencer waits for the reset to end, requests a slot again and rewrites every tap from tap 0.
     - bench run ``reset_apb``
   * - 17
     - Clearing EN just before a segment start let clk_smp start the segment while clk_est, seeing EN at 0, refused it, or took a WIN_START written after the start.
     - medium
     - Only clk_smp tests EN and copies the configuration at the start word. clk_est starts on the first FIFO entry and takes its configuration from that held copy.
     - bench run ``errors`` (EN cleared against a start word, swept over the clk_smp cycle)
   * - 18
     - clk_smp stops at every frame end and may not have started at power-up, but every reset required all three clocks to run, so a host that pulsed ``presetn`` or ``rst_est_n`` between frames, or asserted every reset before the synthesizer started, had no defined outcome. With clk_smp stopped its side stays in reset after the release while clk_est and pclk go on, and a start word soon after the clock starts finds EN still at 0.
     - medium
     - clk_est and pclk run through every reset, and clk_smp may be stopped. The specification gives each reset's effect with clk_smp stopped, the release on the second clk_smp edge, and at least 16 clk_smp edges between the clock start and the first start word, of which the design needs 4.
     - bench run ``reset_stopped`` (each reset alone and all three, with clk_smp stopped from before the assertion until after the release, in mid-segment, in the first-pass CIR write, during refinement and after random traffic, then two frames checked against the model with the first start word on the 17th edge); four-state simulation with clk_smp stopped (``make check-reset-x``)

Release 1.1 root switches
-------------------------

The plan for the glitch-free root switches of release 1.1 was reviewed in the same way, given the requirements, the plan, the released controllers' RTL, the constraints, the controllers' testbench record and the integration notes. The specification now carries each fix. The rows are numbered apart from the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The top testbench's capture case raised ``scan_mode`` and ``scan_en`` together and dropped ``scan_en`` one period later with no scan_clk edge. The test pair's first two edges were then the capture gate's two pulses, which set ``test_on`` while the test gate was closed, so the root passed nothing and the case failed with ``sts_ready`` still 1. The scan shift check lost its first two shifts the same way.
     - high
     - Testbenches that enter test mode apply the entry sequence: two functional edges, then two scan_clk pulses with ``scan_en`` high. The changes to the 1.0 testbenches are a patch of the ECO. The scan shift check preloads the chains with zeros, so that a chain that loses its first two shifts shows it.
     - top testbench run ``first_access`` (capture case) on the 1.1 RTL and netlists; scan shift check on the 1.1 netlist
   * - E2
     - Verilator applies an edge-triggered clear only at an edge. From all ones with ``scan_mode`` held 0 from time zero, ``test_on`` stayed 1, each root selected the stopped test side and no domain clock toggled, so every gate-level run from all ones failed. Silicon is not affected.
     - high
     - The 1.1 top testbench starts with ``scan_mode`` at 1 and drops it while the resets are still asserted.
     - sign-off gatesim on the 1.1 netlists, from all ones and from random starts
   * - E3
     - Case analysis on the enable flops made the new gates' enables constant, so no check showed that an enable changes in the low phase. The clock report, with case analysis on the ports only, saw clk_smp and scan_clk at the same sinks in shift mode and stopped.
     - medium
     - Case analysis per mode on each root multiplexer's select pin, in the 1.1 constraints and in the clock report. The first stages of the switch pairs are bounded as crossings.
     - sign-off slack (gating checks) in every mode on the 1.1 layout; clock report on the 1.1 database
   * - E4
     - Entry pulses given with ``scan_en`` low never reached the test pairs of controllers A and B, so each fast chain shifted two bits late. With pclk stopped in test mode, as the 1.0 pin table allowed, the APB switch never closed its functional side and the APB chains never shifted.
     - medium
     - The entry sequence requires two edges of every functional clock, pclk included, after ``scan_mode`` rises, then two scan_clk pulses with ``scan_en`` high, with both ``scan_cap_*`` low throughout.
     - controllers' testbench (entry with ``scan_en`` low and with pclk stopped leave the chains unshifted); scan shift check
   * - E5
     - With ``func_on`` and ``test_on`` both 1 at power-up and the first test stage 0, the first scan_clk edge passed the open test gate and cleared ``test_on``, so the select moved while the test side was high.
     - low
     - Nothing may be shifted or captured before the entry sequence ends.
     - controllers' testbench from a power-up state with both sides on
   * - E6
     - In the four-state simulation the functional pair stayed unknown until two clk_smp edges had passed, so the root gave two unknown edges after the release and the clk_smp reset synchronizers went unknown. It could not be traced to a control output, so it was recorded as a risk.
     - medium
     - While a domain's reset pin is low with ``scan_mode`` 0, its functional pair is cleared asynchronously, so the switch leaves reset in its functional state.
     - four-state reset simulation with clk_smp running and stopped, on the 1.1 final netlist, with every clock root required known after the release (it fails on the 1.1 netlist with the clear removed)

Release 2.0 clock network
-------------------------

The plan for release 2.0, which rebuilds the clock network of the 1.1 design for power, was reviewed in the same way, given the requirements, the plan, the implemented design with its flow, records and sign-off configurations, and the kit's Liberty. The specification and the flow now carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the switch in the RTL, the scan exclusions (``u_occ_smp.*``, ``u_occ_est.*``) missed ``u_pclk_switch``, so its four flops became scan flops. The chain stage traced their clocks to the port nets, found no root cell and stopped before placement repair. Stitched into a chain, ``test_on_stage2`` would have moved the APB root's select during shift. Synthesis, placement and chains are new, so 1.1's figures are no baseline.
     - high
     - ``u_pclk_switch.*`` joins the scan exclusions, which the floorplan check reads too. The tree stage puts a buffer on the pclk port beside the switch. The merged design was built once with the 1.1 tree settings as the baseline of 2.0.
     - CI on the merge commit (floorplan check: 4,948 scan flops, none outside the controllers and the switch); scan shift check with the entry sequence on the 2.0 netlist; baseline build b27 (runs/clock_power.rst)
   * - P2
     - Eight registers (23.5 fF) and 30 um of wire (11.5 fF) give ``sg13g2_slgcp_1`` 151 ps at typical, over the 150 ps limit, and a gate raised above eight ``sg13g2_buf_4`` leaves with 150 um of wire would have made clk_est capture insertion 3.01 ns.
     - medium
     - Gate copies drive at most six registers within 30 um. A raised gate would be paid from a tree-stage insertion budget of 2.80 ns, clk_smp first.
     - six-row skew and insertion table at the tree stage, after global route and on the final database; sign-off clock slew
   * - P3
     - A tree stage at 0.40 ns of skew plus 1.0's growth for clk_est (0.19 ns to the final database) would miss 0.6 ns, and smaller drivers make that growth worse: the trunk whose capacitance went from 0.209 to 0.356 pF costs 45 ps on ``sg13g2_buf_16`` and 160 ps on ``sg13g2_buf_4`` at slow.
     - medium
     - Tree stage aimed at 0.30 ns of skew. The estimates' wire capacitance of every layer follows the slow-corner extraction, and ``sg13g2_buf_16`` stays on clock nets above 150 fF, which covers the Metal5 trunks.
     - skew at the tree stage, after global route and on the final database, with the drift, in runs/clock_power.rst
   * - P4
     - The merge broke the unit and ECO steps of CI: the controllers' unit testbench built without ``fce_root_switch.sv``, the 1.0 controllers' testbench left ``func_reset_n`` open, and the ECO targets applied the switch patch to a tree that already held it.
     - medium
     - In the merge commit the 1.1 controllers' testbench replaces the 1.0 one, design.json and the unit scripts name the switch, the ECO targets leave ``make test`` and ``make signoff``, and the mutants row is carried over.
     - CI on the merge commit (``make test`` on a clean clone with an empty home folder, 13 minutes)
   * - P5
     - Once the lock holds the 1.1 top testbench, every lock check against the 1.0 testbench fails, so runs at the 1.0 and 1.1 release commits end ``SIGNOFF FAIL`` on lock where they ended ``SIGNOFF OPEN``.
     - low
     - The merge is the first commit of 2.0. The README's releases table says that the release commits of 1.0 and 1.1 fail only the lock check beside the current lock.
     - CI on the merge commit; README releases table

Release 2.1 record and read-data fixes
--------------------------------------

The plan for release 2.1, which fixes the record stream and the APB read data as a functional ECO on release 2.0's routed database, was reviewed in the same way, given the requirements, the plan, and the implemented design with its RTL, documents, records and sign-off configuration. The plan now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - With ``rtl/`` and ``tb/`` at 2.1, ``make signoff`` builds a 2.1 layout from scratch, not 2.0 and the ECO. Pointed at a rebuilt 2.0 database instead, equivalence, the RTL comparison and gate simulation compare it with 2.1 and fail, and the 2.0 start exists only in the history.
     - high
     - The mainline keeps 2.0's RTL, testbench and flow. The RTL and testbench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, applied to a copy under ``build/eco/tree``. The ECO has its own configuration, ``signoff/fornacite_ce_eco2.toml``, whose ``[frozen]`` start is 2.0's final database and whose equivalence, RTL comparison and gate simulation run against the patched copy.
     - ``make signoff`` on a clean checkout of the 2.1 release commit (run record "Release 2.1: record and read-data fixes as a functional ECO"); the ECO's equiv, rtl and gatesim checks
   * - Q2
     - A start word is accepted and ``rst_smp_n`` is asserted before the first pulse entry has crossed the sample FIFO. The reset clears both FIFO ends and the store writer, so the sequencer never sees the start and no record is sent, although the reset table promised one.
     - high
     - A segment is owed a record once its first entry has reached clk_est. The specification (Records across resets) and the interface note's reset table say that a segment ended before that point leaves no record, no OVERRUN count and no FRAME step.
     - bench case sweeping ``rst_smp_n`` over every clk_smp cycle from the start word to the sequencer's first read (run record "Release 2.1: testbench cases for the record and read-data fixes")
   * - Q3
     - Frame 5's ABORTED record waits with ``res_ready`` low and ``rst_smp_n`` pulses again with no segment between. Counting aborts gives two ABORTED records for one segment. The 2.0 loss comes from a new segment start clearing the pending start's abort flag.
     - high
     - Starts are counted, not resets: up to three starts wait behind the oldest in a 2-bit count, all but the newest aborted, and a start at the limit replaces the newest aborted one and counts it in OVERRUN.
     - bench cases with two and three resets, with and without a segment between them, and at the limit (run record "Release 2.1: testbench cases for the record and read-data fixes"); equivalence of the ECO netlist with the patched RTL
   * - Q4
     - In a netlist without delays a forced half-width pulse clocks what a full pulse clocks, so a comparison with a clean exit matches by construction. A real cut pulse can be a runt that reaches some leaves and not others, and the APB root, with the smallest low-phase margin, was left out.
     - medium
     - The specification (Test exit with a reset held) lists, for each of the three roots, every flop, gate latch and SRAM port that the reset does not hold and shows each disabled or rewritten before it is read. No fix was needed. No delay-annotated simulation is kept, since the argument holds for any pulse shape.
     - specification section, from the RTL and the 2.0 netlist's counts; the glitch on ``est_rst_n`` at the exit is listed as open
   * - Q5
     - The read-data fix removes 33 scan flops of the pclk chain, so a rule that repairs only chains gaining flops leaves it open; and 1.1's shift check read the frozen design's chain report.
     - medium
     - Each removed flop's chain successor takes the removed flop's scan input, and the new flops join their domain's chain beside a neighbour. The chain report is traced from the ECO's final database.
     - scan shift check on the ECO's final netlist with its own chain report (``make eco-check-scan-shift``)

Release 3.0 planned reset network
---------------------------------

The plan's section on release 3.0, which merges 2.1 into the mainline and implements it afresh with reset trees and a hazard-free synchronizer bypass, was reviewed in the same way, given the requirements, the plan, and the implemented design with its RTL, constraints, flow, specification and sign-off configuration. The plan now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With an AND-form bypass, ``rst_out_n = rst_in_n & (scan_mode | stage2)``, and ``scan_mode`` at 0, ``rst_est_n`` reaches 4,774 reset pins of three domains without a synchronizer, and the sign-off crossings entry for resets in func mode fails.
     - high
     - Each bypass is ``(scan_mode & rst_in_n) | (~scan_mode & stage2)`` built from kit cells behind ``fce_reset_mux`` (``sg13g2_a22oi_1`` with an inverter on the select and one at the output), and the AND of two pins is one kit cell behind ``fce_reset_and``. With the input low both product terms stay 0 as ``scan_mode`` changes.
     - sign-off crossings on the placed database before the tree stage (``make`` target ``build/flow/reports/crossings_placed.log``) and on the final one, 14 of 14 both times in run c31; the test-exit hold check (``make check-exit-hold``), which fails on run c30's 2.0 and 2.1 netlists and passes on c31's synthesized and final netlists
   * - R2
     - A fresh build cannot hold skew and insertion within 0.05 ns of 2.1. Build b27 moved insertion by 0.09 ns, and trials t5 and t6 on one placement differed by 0.077 ns.
     - low
     - Skew and insertion are held to the specification's 0.6 and 3.0 ns and to 2.0's tree-stage aims and drift rule. The first 3.0 build exposed a fault of the tree sizing: in the session that built the trees, the slews read after a resize stayed those of the size before, so most buffers took the smallest size and clk_est insertion rose to 3.195 ns at the tree stage. The sizing, padding and repair now run in a session of their own (flow/tree_sizing.tcl), which gave 2.842 ns; the cause in the building session was not found, and the present scripts no longer show it there.
     - six-row skew and insertion table at the tree stage, global route and final (``make clocks``); run c31: skew at most 0.312 ns, insertion at most 2.842 / 2.973 / 2.729 ns (aim of 2.80 ns at the tree stage missed by 0.042 ns), drift +0.002 and +0.035 ns
   * - R3
     - With eight loads per leaf and eight children per node, the trees need about 710 buffers, against 400 to 500 planned, and the repair buffers that they replace were never counted.
     - low
     - The reset nets' buffers in c30's netlist are counted first (822, ``runs/c30_reset_buffers.txt``). The tree stage removes the repair buffers of each reset net and reports them with the trees' buffers.
     - ``reset_trees.rpt`` of the tree stage (run c31: 873 tree buffers for 807 repair buffers removed); ``make reset-buffers`` on the final netlist (876 with the port buffers, against 822 in c30); placed cells 43,043 against 42,589 + 873 - 807 = 42,655, with the rest by cell class in the run record of release 3.0
   * - R4
     - The shift constraints time the reset ports against scan_clk with their removal check kept, so a tree that cuts the port-to-pin delay to about 0.7 ns leaves an estimated 0.1 to 0.2 ns of removal slack at the fast corner.
     - medium
     - Reset checks are stated by mode: the 8.0 ns bound in capture, recovery and removal against scan_clk in shift, recovery and removal from the synchronizers in func. Removal is budgeted at the fast corner with no violation; delay that it needs would go on the port leg in front of the bypass, not into the trees.
     - ``make reset-paths``: every reset's recovery and removal in each mode at global route and on the final database, failing below +1.0 ns recovery or 0 ns removal, and seen failing on downsized trees (``make reset-paths-demo``). Run c31: worst removal at the fast corner +0.196 ns (shift) at global route and +0.126 ns on the final database; sign-off +0.153 ns. No delay was needed on the port legs

Release 3.1 power recovery
--------------------------

The plan's section on release 3.1 was reviewed once against the requirements and the plan. The rows are numbered S1 to S3.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The gating estimate counted six registers per gate copy where 3.0 gets 1.9 (1,480 copies for 2,828 gated registers, since the 30 um copy span binds before the fanout of six). 1,000 new gated registers at a third of the edges would save 2.67 mW but take about 523 copies at 3.1 uW, so a spread group that loads on more than about 40% of the edges loses power.
     - high
     - Each candidate group is costed with the copies that it gets in 3.0's placement under the copy rule of the tree stage, and is gated only where n x 4 uW x (1 - s) is at least 1.5 times the copies' cost, the net is at least 15 uW and the enable keeps 1.4 ns of slack. The block target is 45.5 mW.
     - the candidate table in the run record "Release 3.1: register clock gating candidates" (63 groups; the copy count gives 3.0's 1,480 exactly; 24 groups of 1,065 registers gated, 2.17 mW net estimated), committed before the RTL change; sign-off power by part in runs/power_split_c31.txt and runs/power_split_c32.txt (run c32: 40.846 mW, registers and SRAMs 22.495 mW against 26.294 mW)
   * - S2
     - A raised gate that replaces one buffer adds its own delay to the branch, about 0.26 ns at the slow corner, which would take clk_est past its insertion budget or pad every other sink.
     - medium
     - The gate is fed from one level above the buffer that it drives, so that the gate and the buffer take the place of two levels. The clk_smp gates were raised first (trial t32), the polarity FIFO's clk_est gates only after the sizing had brought clk_est to 2.755 ns at the tree stage (trial t33).
     - six-row skew and insertion table at the tree stage, global route and final (``make clocks``); raised gate enables in func and capture at the tree stage and global route (``make raised-gates``, seen failing on c32's global route with one enable unconnected, ``make raised-gates-demo``). Run c32: capture insertion 2.778 / 2.831 / 2.657 ns, skew at most 0.195 / 0.205 / 0.318 ns, worst raised gate enable +0.885 ns at global route (capture). Run c37 showed the configuration gate 281 um from its buffer, driving that wire at 0.561 ns of slew, with clk_smp's skew drifting +0.145 ns to the final database; each raised gate now stands beside its buffer (commit 9b44a2d). Run c38: insertion 2.754 / 2.838 / 2.662 ns, skew at most 0.195 / 0.206 / 0.250 ns, drift +0.044 / +0.045 ns, worst raised gate enable +0.793 ns at global route (capture)
   * - S3
     - The budgets let the plan's own changes fail unseen: a tree stage at the 2.80 ns aim that grows to global route as 3.0 did and drifts 0.08 ns ends at 3.011 ns with every aim met; the clock network limit of 20.0 mW passes unchanged sizing; a control-mutant bar of 14 of 20 lets five of 3.0's kills lapse.
     - medium
     - Insertion at most 2.80 ns at the tree stage, 2.92 ns at global route and 3.0 ns final; tree and padding buffers at most 10.8 mW; mutants at least 3.0's 26 of 30 and 19 of 20.
     - ``make clocks`` and ``make clock-power``, sign-off mutants. Run c32: insertion within all three aims (above); tree, port and padding buffers 9.50 mW at sign-off (7.600 and 1.896 mW, runs/power_split_c32.txt); mutants 26 of 30, and 18 of 20 in control, with the new survivor 109 caught by a front-end unit case and shown to change no port of the top bench; the 19 of 20 target is missed. Since commit 6ad70c2 ``make clocks`` also fails on the stage aims and on a drift over 0.08 ns (``make clocks-demo``). Run c38: every stage aim and the drift met; tree and padding buffers 9.01 mW; 18 of 20 in control, with 109 proved equivalent in the design by ``make formal-take`` under one unproved premise on the sample FIFO

Release 3.3 configuration copy
------------------------------

The first mended form of the configuration copy (a shadow and one copy, commit 7475fe6) was reviewed against the interface note, the specification and its RTL, edge by edge and in zero-delay simulation of the segment control unit and the whole block. The rows are numbered C1 to C3.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - CONFIG 0x1AA, THRESHOLD 0x45AD, EN set, frame A. ``presetn`` in A, EN set again, no CONFIG write. A second ``presetn`` 2.4 ns after the edge at which ``frame_busy`` falls, and a start word on the next edge: frame B runs with 170/1/0x45AD. The copy's gate was closed by ``frame_busy`` through A and by ``copy_open`` from the second ``presetn`` on, while EN and ``copy_current`` still read 1.
     - high
     - A next frame's copy follows the shadow on every edge while ``copy_open`` is 1, whether a frame is in flight or not, and the frame's copy takes it behind a gate enabled by ``frame_busy`` alone.
     - unit bench case "second presetn as a frame ends", which fails on 7475fe6 (window start 201 for 0)
   * - C2
     - ``presetn`` between the third and the fourth clk_smp edge after ``rst_smp_n``, a start word on the fifth: accepted with the copy's reset value 0/0/0, since ``own_reset_left`` held ``copy_current`` at 1 and ``presetn`` stopped the copy's first load.
     - high
     - ``next_valid`` shows that the next frame's copy has loaded since the reset, and a start word is accepted only with it set. Such a start word is ignored.
     - unit bench case "presetn before the first load after the own reset", which fails on 7475fe6 (accepted with 0/0/0x0)
   * - C3
     - ``presetn`` clears ``copy_open`` at the copy's first load after an earlier ``presetn``. The gate latch can pass a runt while the copy and the shadow differ, and ``u_current_sync`` can resolve the same falling edge as 1, so a start word two edges later takes a stale or corrupted copy.
     - medium
     - The async flag drives only a stage that loads on every edge while it is 1, so its input equals its value when it falls. ``copy_open`` reaches the start decision through ``copy_open_held``, which is 1 only once ``copy_open`` has stood for a whole edge, and ``presetn`` clears it with ``copy_open``.
     - reading; the review's own case for it sets the synchronizer's first stage by hand, which the mended structure cannot reach
