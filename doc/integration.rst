Fornacite-CE integration notes
==============================

Fornacite-CE is a hard block of one level, ``fornacite_ce``, with its own clock trees, scan chains and power grid. This note lists what the chip around it must provide. Ports, registers and protocols are in the interface note.

Clocks
------

- clk_smp (124.8 MHz) comes from the RF synthesizer divided by 4 and enters on the west edge. It must keep running for at least ``WINDOW_TAPS`` + 24 cycles after the sample word that ends a segment, because the first-pass CIR is written into CIR store A in that time. The design needs ``WINDOW_TAPS`` + 6 cycles, and the rest is margin. If clk_smp stops earlier but after the last pulse has reached clk_est, the frame ends 256 clk_est cycles later with the TIMEOUT flag. If it stops before that, the frame stays in flight until a reset.
- clk_est (120 MHz, system PLL) enters on the north edge and must run whenever results are expected.
- pclk (48 MHz) enters on the east edge.
- scan_clk (25 MHz) enters at the west end of the north edge and is used only in the test modes.

The three functional clocks are asynchronous to each other. Each block pin is the reference for the block's clock insertion and skew (at most 3.0 ns and 0.6 ns for each fast domain in every mode).

Resets
------

``rst_smp_n``, ``rst_est_n`` and ``presetn`` are asynchronous and active low. Each must be held low for at least 8 pclk cycles (167 ns) with all three functional clocks running. The block releases each of them through its own synchronizers, so they need no timing relation to any clock or to each other.

The secure element must restart its polarity stream at word 0 of the next segment whenever ``rst_smp_n`` or ``rst_est_n`` is asserted, because the block then clears its polarity FIFO and word count. The simplest way is to reset the secure element's STS stream with the OR of both resets.

Secure element
--------------

The secure element delivers 128 polarity words for every segment that the sample port delivers, whatever the block does with the segment, in segment order, each word at least 16 clk_est cycles before the sample word that starts its first pulse.

Power grid
----------

The block has one supply pair, VDD and VSS at 1.2 V. Its grid has Metal1 rails along the rows and TopMetal1 straps 2.2 um wide, upright, with VDD and VSS alternating every 37.8 um (75.6 um between straps of one net). Over each SRAM, Metal5 straps every 20 um join the SRAM's Metal4 supply pins to the TopMetal1 straps. Metal5 outside the SRAMs carries signals. The block's supply pins are its TopMetal1 straps.

The chip feeds the block from TopMetal2, which belongs to the chip. The block's IR-drop analysis assumes horizontal TopMetal2 straps, one VDD and one VSS strap in every 150 um of height, VSS 75 um above VDD, each joined by TopVia2 to every TopMetal1 strap of its net that it crosses. Those crossings are the analysis's feed points; the project's feed-point script derives them from the routed layout. A chip grid with a wider pitch must be checked again, and the chip's own drop to those points comes on top of the block's, within the chip's budget.

Clock controllers
-----------------

Controller A (``u_occ_smp``) drives the clk_smp root, and controller B (``u_occ_est``) the clk_est root. The APB root is driven by a static multiplexer (``u_pclk_mux``).

.. list-table:: Controller pins
   :header-rows: 1

   * - Pin
     - Controller A
     - Controller B
   * - functional clock
     - ``clk_smp``
     - ``clk_est``
   * - test clock
     - ``scan_clk``
     - ``scan_clk``
   * - test mode
     - ``scan_mode``
     - ``scan_mode``
   * - shift enable
     - ``scan_en``
     - ``scan_en``
   * - capture enable
     - ``scan_cap_smp``
     - ``scan_cap_est``
   * - domain clock
     - clk_smp root
     - clk_est root

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Domain clock
   * - func
     - 0
     - 0
     - the functional clock
   * - shift
     - 1
     - 1
     - scan_clk
   * - capture
     - 1
     - 0
     - two functional-clock pulses when the capture enable is 1, else none

The tester must hold scan_clk low while ``scan_en`` changes, and must change ``scan_cap_smp`` and ``scan_cap_est`` only while ``scan_en`` is high. After ``scan_en`` falls, the controller passes two full pulses of its functional clock, the second and third rising edges after the first edge that samples ``scan_en`` low, and then stays closed until ``scan_en`` has risen and fallen again. A pattern captures one domain. The APB domain captures on a scan_clk pulse with ``scan_en`` low. The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, and ``scan_out`` is 0 while ``scan_en`` is low.
