Fornacite-CE integration notes
==============================

Fornacite-CE is a hard block of one level, ``fornacite_ce``, with its own clock trees, scan chains and power grid. This note lists what the chip around it must provide and what the hand-off views can and cannot tell the chip's tools. Ports, registers and protocols are in the interface note. Release 3.3 (run c44, run record "Release 3.3: configuration copy at the start word (runs c43 and c44)") is built afresh from RTL whose configuration copy was mended after release 3.2 (run c42). Its synthesized area is slightly larger than 3.2's, so its outline and keep-out below are c44's, and the clock-to-output figures below come from c44's view read-back. Release 3.4 (run c51, run record "Release 3.4: antenna diodes at the SRAMs (runs c48, c50 and c51)") keeps 3.3's RTL and adds antenna diodes at the SRAMs (Antennas, below). Its views check reads the same outline, keep-out and pins as c44's, and its APB outputs' clock-to-output runs from 1.568 ns (earliest) to 2.274 ns (latest) at the slow corner; the other figures named c44 below were not taken again from c51. The other figures come from run c32 of release 3.1, its sign-off run s32c and the read-back of the hand-off views made from it (run record "Release 3.1: power recovery (trials t32 and t33, run c32)"), except where a figure names another run. The ports and registers are those of 3.0. The behaviour differs only where the interface note gives the rules for a frame held through ``rst_smp_n``, the configuration after ``presetn`` and with clk_smp stopped, and OVERRUN on consecutive drops, and every output still matches 3.0's RTL cycle by cycle on the top testbench, which reaches none of those cases (``make rtl-compare``, c44).

Clocks
------

- clk_smp (124.8 MHz) comes from the RF synthesizer divided by 4 and enters on the west edge. It must keep running for at least ``WINDOW_TAPS`` + 24 cycles (48 at the built 24 taps) after the sample word that ends a segment, because the first-pass CIR is written into CIR store A in that time. In c32 the last tap is written 30 cycles after that word (``make check-first-pass``), so the run-on leaves 18 cycles of margin. If clk_smp stops earlier but after the last pulse has reached clk_est, the frame ends 256 clk_est cycles later with the TIMEOUT flag. If it stops before that, the frame stays in flight until a reset.
- clk_est (120 MHz, system PLL) enters on the north edge and must run whenever results are expected.
- pclk (48 MHz) enters on the east edge.
- scan_clk (25 MHz) enters at the west end of the north edge and is used only in the test modes.

The three functional clocks are asynchronous to each other. Each block pin is the reference for the block's clock insertion and skew (at most 3.0 ns and 0.6 ns for each fast domain in every mode). On the c32 final database the skew is 0.258 ns for clk_smp and 0.318 ns for clk_est, and the insertion is at most 2.657 ns (clk_smp, capture mode).

Resets
------

``rst_smp_n``, ``rst_est_n`` and ``presetn`` are asynchronous and active low. Each must be held low for at least 8 pclk cycles (167 ns), with clk_est and pclk running for that time. The block releases each of them through its own synchronizers, so they need no timing relation to any clock or to each other.

clk_smp may be stopped through any reset, since the RF synthesizer stops at frame end and may not have started at power-up. It must stop and start without a shortened pulse. The clk_smp side leaves reset on the second clk_smp edge after both the release and the clock start, and at least 16 rising edges of clk_smp must pass after the clock starts before the edge that samples the first ``smp_sos``. The specification (Resets, Clocks during a reset) gives the effect of each reset with clk_smp stopped. After a frame that ends while clk_smp is stopped, STATUS.BUSY stays 1, and configuration writes return PSLVERR, until clk_smp has run for 3 edges.

A reset of either fast domain also restarts the polarity stream (Secure element, below).

However often ``rst_smp_n`` comes, the ranging processor sees one record for every segment whose first entry reached clk_est, or an OVERRUN count in place of a record once four segment starts wait (specification, Records across resets). While it holds ``res_ready`` low, segment starts wait behind an ABORTED record, each after its own ``rst_smp_n``, and each gives its own record. A frame that ``rst_smp_n`` reaches after its CIR store B request, or after its record without a CIR has been decided, is held and completes with its own flags. A segment that starts behind a held frame is dropped and counted in OVERRUN, and gives no record. A segment that ``rst_smp_n`` ends before its first entry reaches clk_est, about nine clk_smp cycles after its start word in the bench, leaves no record and no count.

At an exit from test mode, a domain whose reset pin is held low leaves test mode with every flop at its reset value, whatever the first functional pulse looks like (specification, Test exit with a reset held). From release 3.0 each synchronizer's bypass is a kit-cell multiplexer whose inputs are each gated by their own select, so no reset net pulses as ``scan_mode`` falls with its pin held low; the test-exit hold check passes on c31's and c32's final netlists and fails on 2.0's and 2.1's (``est_rst_n``). A domain whose reset pin is high at the exit keeps the state of the last chain load until its own reset, so the chip resets every domain after a test.

Secure element
--------------

The secure element delivers 128 polarity words for every segment that the sample port delivers, whatever the block does with the segment, in segment order, each word at least 16 clk_est cycles before the sample word that starts its first pulse. The block discards the words of a segment that it ignores, drops or ends early, so the stream simply goes on with the next segment.

The restart rule is the one exception. A reset of either fast domain (``rst_smp_n`` or ``rst_est_n``) clears the word count and the polarity FIFO, so the secure element must abandon the words it still owes and restart at word 0 of the next segment that starts after the reset. Resetting the secure element's STS stream with the OR of both resets meets this. A start word in the first two clk_smp cycles after the release is not seen by the block and must get no words (interface note, Resets).

Test modes and clock controllers
--------------------------------

Each fast domain has its own on-chip clock controller at its root: controller A (``u_occ_smp``) for clk_smp and controller B (``u_occ_est``) for clk_est. A controller is a root multiplexer that chooses the functional clock or the test path by ``scan_mode``, a mode multiplexer that chooses scan_clk or the capture clock by ``scan_en``, and a latch-based capture gate on the functional clock. The gate opens after ``scan_en`` low has passed the controller's own two-flop synchronizer, passes exactly two functional pulses, and then stays closed until ``scan_en`` has risen and fallen again. The APB root has a static multiplexer (``u_pclk_mux``) that gives scan_clk in both test modes. In release 1.1 each of the three roots also has a break-before-make switch (``u_switch`` in each controller, ``u_pclk_switch`` at the APB root), whose gated functional and test clocks the root multiplexer combines.

.. list-table:: Controller pins
   :header-rows: 1

   * - Pin
     - Edge
     - Controller A
     - Controller B
     - Use
   * - ``clk_smp``
     - west
     - functional clock
     -
     - 124.8 MHz, runs in every mode
   * - ``clk_est``
     - north
     -
     - functional clock
     - 120 MHz, runs in every mode
   * - ``scan_clk``
     - north
     - test clock
     - test clock
     - 25 MHz shift clock, also the APB capture clock
   * - ``scan_mode``
     - north
     - root multiplexer
     - root multiplexer
     - 1 through the whole test
   * - ``scan_en``
     - north
     - mode multiplexer, capture release
     - mode multiplexer, capture release
     - 1 to shift, 0 to capture
   * - ``scan_cap_smp``
     - north
     - capture enable
     -
     - 1 in a pattern that captures the clk_smp domain
   * - ``scan_cap_est``
     - north
     -
     - capture enable
     - 1 in a pattern that captures the clk_est domain

.. list-table:: Pin values by mode
   :header-rows: 1

   * - Pin
     - func
     - shift
     - capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_cap_smp``, ``scan_cap_est``
     - any (not used)
     - the next pattern's values
     - held from the shift, at most one of them 1
   * - ``scan_clk``
     - any (not used), low is best
     - 25 MHz
     - low in a clk_smp or clk_est pattern, one pulse in an APB pattern
   * - ``clk_smp``, ``clk_est``
     - running
     - running, clocking only the controllers' own flops
     - running, two pulses pass in the chosen domain
   * - ``pclk``
     - running
     - running through the entry sequence, then not used
     - not used
   * - clk_smp root
     - clk_smp
     - scan_clk
     - two clk_smp pulses if ``scan_cap_smp`` is 1, else none
   * - clk_est root
     - clk_est
     - scan_clk
     - two clk_est pulses if ``scan_cap_est`` is 1, else none
   * - APB root
     - pclk
     - scan_clk
     - scan_clk

The functional clocks must run while the chains shift, because each controller clears its pulse count only when its synchronizer sees ``scan_en`` high.

One capture pattern runs as follows, after the entry sequence below:

#. With ``scan_en`` high, set ``scan_cap_smp`` and ``scan_cap_est`` for the pattern: one of them for a fast-domain pattern, neither for an APB pattern.
#. Shift the chains with scan_clk. The longest chain has 726 flops (c32 scan shift check), so a full load takes 726 cycles (29.0 us).
#. Hold scan_clk low and drop ``scan_en``.
#. The chosen controller passes the third and fourth rising edges of its functional clock after ``scan_en`` falls, one functional period apart, as launch and capture. In an APB pattern the tester gives one scan_clk pulse instead.
#. With scan_clk low, raise ``scan_en`` and shift the result out while the next pattern shifts in.

.. list-table:: Timing relations of a pattern
   :header-rows: 1

   * - Relation
     - Value
   * - scan_clk low before and after each change of ``scan_en``
     - at least 10 ns
   * - ``scan_cap_smp`` or ``scan_cap_est`` changed
     - only while ``scan_en`` is high, at least 10 ns before it falls
   * - ``scan_en`` falling to the first capture pulse
     - 2 to 3 functional cycles (2.00 to 2.94 measured by the controllers' testbench)
   * - first to second capture pulse
     - one functional period (8.0128 ns or 8.3333 ns), each pulse of full width
   * - ``scan_en`` low before it rises again
     - at least 6 cycles of the slower functional clock (50 ns)
   * - APB capture pulse
     - one scan_clk pulse, at least 10 ns after ``scan_en`` falls and ending at least 10 ns before it rises

The second capture pulse ends at most 4.5 functional cycles after ``scan_en`` falls, or one cycle later when the synchronizer's first stage samples late, so 6 cycles leave half a cycle of margin. The controllers' testbench holds ``scan_en`` low for 30 clk_smp cycles.

Each of the three roots has a break-before-make switch (specification, "Root switches"), so ``scan_mode`` may change with every clock running. Test mode is entered and left as follows:

#. Entry: with scan_clk low and both ``scan_cap_*`` low, raise ``scan_mode``. Give at least two rising edges of clk_smp, clk_est and pclk. Then, with ``scan_en`` high, give two scan_clk pulses. These pulses shift nothing, because the test gates are still closed, and the chains shift from the third pulse on. Nothing may be shifted or captured before the second entry pulse has ended. ``scan_en`` may already be high when ``scan_mode`` rises, but the two functional edges then shift the chains at the functional rate.
#. Exit: drop ``scan_mode`` after scan_clk has been low for at least 10.5 ns. The functional clocks may run or be stopped. Each root gives its first edge on the third functional edge after the change, at full width, or on the next functional edge in a domain whose reset pin is low.

pclk must run during the entry, or the APB switch never leaves functional mode and the APB chains never shift. Entry pulses given with ``scan_en`` low do not reach the controllers' switches, and the fast chains then shift two bits late. The controllers' testbench runs both wrong entries (run record "Clock controllers' testbench, release 1.1").

.. list-table:: What the tester holds static
   :header-rows: 1

   * - Pin
     - Value
     - Held
   * - ``scan_mode``
     - 1
     - from test entry to test exit
   * - ``scan_cap_smp``, ``scan_cap_est``
     - the pattern's values
     - from before ``scan_en`` falls until it has risen again
   * - ``rst_smp_n``, ``rst_est_n``, ``presetn``
     - 1
     - while the chains shift (in scan mode the tester drives the resets directly, as the synchronizers are bypassed)
   * - sample, STS, result and APB inputs
     - the pattern's values
     - from the last shift edge until ``scan_en`` rises again

A pattern captures one domain, so paths between domains are never captured, and the APB domain captures only on scan_clk. The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, and ``scan_out`` is 0 while ``scan_en`` is low.

Outline and keep-out
--------------------

The block is a rectangle of 2,198.88 x 1,477.98 um (3.250 mm², core 2,178.72 x 1,455.30 um) in c44 (release 3.3). The chip's process monitor goes in the keep-out that the block leaves for it, 150 x 150 um from x = 1,024.44 to 1,174.44 um and y = 11.34 to 161.34 um in block coordinates, centred on the south edge. The block has no cells within 20 um of it and no routing on Metal1 to Metal3 in it or its halo (1,004.44 to 1,194.44 by 11.34 to 181.34 um). The views check finds no device and nothing from Metal1 to Metal3 in it in the c44 GDS. Four TopMetal1 grid straps (two VDD, two VSS) cross it.

The abstract LEF obstructs Metal1 to TopMetal1 over the outline above y = 10.71 um, except on Metal1 to Metal3 over the keep-out with its halo and the strip below it down to the south edge (1,004.44 to 1,194.44 by 0 to 181.34 um in c44). The chip can therefore place the monitor there and reach it from the south on those layers. Metal4 and above stay obstructed over the keep-out, because the grid's TopMetal1 straps cross it. The views check confirms the opening and that the layout holds nothing from Metal1 to Metal3 in the strip (run record "Hand-off views"). Abstracts written before this change, including the first one of release 1.0, obstructed the keep-out on every layer.

Layers and pins
---------------

- Signals use Metal1 to Metal5. The router uses Metal2 to Metal5.
- The grid uses Metal1 rails, Metal5 straps over the SRAMs only and TopMetal1 straps. TopMetal2 belongs to the chip, and the block draws nothing on it.
- Signal pins sit on the die edge, 0.72 um deep and 0.20 um wide: 37 on the west edge and 118 on the east edge on Metal3, 41 on the north edge on Metal2. The south edge has none.
- The supply pins are the TopMetal1 straps: 29 of VDD and 29 of VSS, 2.2 um wide, running the height of the core and alternating every 37.8 um (75.6 um between straps of one net).

Antennas
--------

Every SRAM input pin, and every gate that an SRAM output drives, has an ``sg13g2_antennanp`` diode on its net within 30 um (2,726 diodes in c51, release 3.4). The sign-off command's antenna check passed release 3.3's layout, which fails this rule on two SRAM nets, so the block's own GDS check (``make antenna-gds``) applies the kit's antenna rules to the GDS with the SRAMs' metal and gates, counting each diffusion only from the layer that joins it. On c51's GDS no gate exceeds a metal ratio of 220, and one standard-cell gate, an input of ``u_rst_est.u_bypass.u_gate``, stands at 201.7 against the limit of 200. The check covers the block's GDS alone. A chip route that reaches an input pin adds its metal to the gates behind it, and the abstract LEF gives the pins no antenna data (no ANTENNAGATEAREA or ANTENNADIFFAREA in c51's ``fornacite_ce.lef``), so the chip's router cannot judge those nets from the abstract: check them on the merged GDS, or give each such net a diode beside the pin.

Power feed and IR drop
----------------------

The block has one supply pair, VDD and VSS at 1.2 V. Its grid has Metal1 rails along the rows and TopMetal1 straps as above. Over each SRAM, Metal5 straps every 20 um join the SRAM's Metal4 supply pins to the TopMetal1 straps. Metal5 outside the SRAMs carries signals.

The chip feeds the block from TopMetal2. The block's IR-drop analysis assumes horizontal TopMetal2 straps, one VDD and one VSS strap in every 150 um of height, VSS 75 um above VDD, each joined by TopVia2 to every TopMetal1 strap of its net that it crosses. Those crossings are the analysis's feed points, and the project's feed-point script derives them from the routed layout (10 rows of 29 points on VDD and 9 rows of 29 on VSS, written from r25c's layout; the script run on c32's final DEF writes the same file, and s32c fed the grid at all of them). A chip grid with a wider pitch must be checked again.

With those feed points, s32c gives a static drop of 0.072% on VDD (0.86 mV) and 0.078% on VSS (0.93 mV) at 40.85 mW (typical corner, workload run, about 34 mA). Static drops add across the levels, so the chip's drop to the feed points comes on top of the block's. The specification gives the block 3% per rail. If the chip's own limit is also 3% per rail at the cells, the chip's grid may drop at most 2.92% (35.1 mV) on VDD and 2.92% (35.0 mV) on VSS to the feed points.

Timing views
------------

``make views`` writes the hand-off views from the final database into build/views, each corner and each mode in an OpenROAD session of its own, and then reads every view back (``make check-views``).

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
   * - ``fornacite_ce.gds``
     - the signed-off layout with the kit's cell and SRAM layouts
   * - ``fornacite_ce.lef``
     - abstract: outline, pins, supply straps, obstructions
   * - ``fornacite_ce.v``
     - final netlist
   * - ``fornacite_ce_{slow,typical,fast}.lib``
     - timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - ``fornacite_ce_{slow,typical,fast}.spef``
     - the project's OpenRCX extraction, wire capacitance scaled by 1.12 (slow) and 0.88 (fast) as sign-off scales it
   * - ``fornacite_ce_{func,shift,capture}.sdc``
     - constraints of each mode, with the port budgets' reference pins resolved on this layout

In the read-back on c32 (release 3.1's views) every clock-to-output, setup and hold arc of the models lies within 1 ps of the flat timing of the same ports (final netlist, the kit's Liberty, the corner's SPEF, the func constraints), against a tolerance of 20 ps. Each ``apb_prdata`` bit comes from one register, which takes CIR store B's output at the end of a CIR read's wait state. Since release 3.1 those 32 registers sit in a strip beside their pins on the east edge, and since 3.1.1 pclk's root switch and multiplexer stand near them, so their clock-to-output is at most 1.745 ns at the slow corner in c42 (1.982 ns with sign-off's derates; 1.917 ns in c39), against an output budget of 9.4 ns before the pclk edge (3.186 ns in 3.1, whose shift-mode repair put delay cells on the bits; 4.017 ns in 3.0; 2.377 ns in 2.1). The STS and result ports give at most 2.65 and 3.00 ns. What the models leave out:

- On-chip variation. The models carry no derate. Sign-off's 5% on the flat layout adds up to 0.388 ns to a setup requirement, 0.186 ns to a hold requirement and 0.159 ns to a clock-to-output at the slow corner (0.140, 0.078 and 0.066 ns at the fast corner; c32 read-back). A derate that the chip applies to the model's delay arcs covers the clock-to-output, but the setup and hold arcs are checks and take no derate, so the chip must add those margins itself.
- Early clock-to-output. A model has one arc per output, the late one, which the chip's timer also uses for hold. Every output has one register source, so each port's earliest output differs from its model arc by that register's rise and fall and its wire only. In the c44 read-back every ``apb_prdata`` bit's earliest output lies within 0.036 ns of its model arc at the slow corner (0.009 ns fast). Over the 32 bits the arcs run from 1.571 to 2.266 ns at the slow corner, 0.982 to 1.406 ns typical and 0.653 to 0.929 ns fast. In c42 they ran from 1.619 to 1.745 ns at the slow corner, with every earliest output within 0.008 ns. In c38 bit 31's earliest output came 0.038 ns before its arc, since its register also drove a scan input outside the strip, and in c32 the arcs ran from 2.708 to 3.186 ns at the slow corner with every bit's gap between 0.021 and 0.039 ns. The result ports' largest gap is 0.055 ns (c32). A chip hold check on these outputs should allow those gaps. In 3.0 the largest ``apb_prdata`` gap was 0.221 ns, in 2.1 each bit's earliest output lay within 1 ps of its arc, and in 2.0 the earliest came 2.90 ns before the model's arc, from a second register source.
- Input slew and mode. Setup and hold arcs are single values at an ideal input edge, and the models are written under the func constraints alone. Shift and capture timing at the ports comes from the mode SDCs and the block's own sign-off.
- Test and reset ports. ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` are constant in func mode and have no arcs. The resets and ``scan_cap_*`` have arcs, but inside the block they are bounded as asynchronous inputs (8 ns maximum delay), and their arcs were not compared with the flat timing.
- SRAM models. No output comes from an SRAM, so every clock-to-output rests on the kit's cell Liberty and our extraction. ``apb_psel``, ``apb_pwrite`` and ``apb_paddr[11:9]`` reach the read enables of CIR store B, so part of their setup and hold rests on the kit's SRAM Liberty, as do the block's SRAM read slack (at least +0.746 ns, c32 ``make sram-paths``) and its s32c hold slack of +0.049 ns (fast corner). The kit's fast SRAM Liberty is characterised at -55 C, against -40 C for the cells.

What sign-off did not check
---------------------------

- The DRC deck checks neither metal density nor the interiors of the kit's SRAMs. The chip must run density and fill with the block in place.
- Equivalence and the RTL comparison hold ``scan_en`` and ``scan_mode`` at 0 and leave the scan outputs out, so the scan paths rest on the project's scan shift check (c32: 8 chains of 98 to 726 flops shifted with 0 errors on the final netlist).
- IR drop is static only, and the power figure has no glitch power.
- Sign-off times each mode on its own. The hand-overs between modes rest on the controllers' testbench and the rules above.
