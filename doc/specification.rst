Fornacite-CE specification
==========================

Fornacite-CE is the STS channel estimator of the secure-ranging chip. It takes the 499.2 MS/s ADC stream as four complex 4-bit samples per clk_smp cycle, correlates the frame's single 2,048-pulse STS segment against the secure element's polarities in real time, stores the segment, and then refines the channel impulse response (CIR) in up to three passes. Each refinement pass lowers the weights of clipped samples that lie behind sidelobe artifacts of the strongest path. The block is one flat level, ``fornacite_ce``, on IHP SG13G2 with ten SRAM macros. Its ports, registers and result record are given in the interface note.

Function
--------

Samples and weights
~~~~~~~~~~~~~~~~~~~

A segment holds samples s(n) = I(n) + jQ(n), n = 0 to N-1, with N = 16,384 for a full segment. A pulse is eight samples, so pulse p holds samples 8p to 8p+7 and there are 2,048 pulses. The polarity of pulse p is b(p) (0 positive, 1 negative) and its sign is σ(p) = +1 or -1.

A sample is clipped, c(n) = 1, when I(n) or Q(n) is -8 or 7. Neighbours outside the segment (n = -1 and n = N) count as unclipped. The front end gives every sample a 2-bit weight w(n):

.. list-table::
   :header-rows: 1

   * - c(n)
     - c(n-1) or c(n+1)
     - w(n)
   * - 0
     - 0
     - 3
   * - 0
     - 1
     - 2
   * - 1
     - 0
     - 1
   * - 1
     - 1
     - 0

A weight selects a shift: m(3) = 4, m(2) = 2, m(1) = 1 and m(0) = 0.

Each pass has eight reductions r(0) to r(7), one per sample position (n mod 8), each 0 to 3. They are 0 for the first pass. The effective weight of a sample is w'(n) = max(w(n) - r(n mod 8), 0) when c(n) = 1, and w(n) when c(n) = 0.

Correlation
~~~~~~~~~~~

``WINDOW_TAPS`` (K, a multiple of 8 from 24 to 48) taps are computed, starting at lag W = ``CONFIG.WIN_START`` (0 to 255). Tap k (0 to K-1) is

   A_I(k) = Σ σ(p) · m(w'(n)) · I(n),   A_Q(k) likewise with Q(n),

summed over the pulses p = 0 to 2,047 for which n = W + 8p + k lies inside the segment (n ≤ N-1). The accumulators are 18-bit signed and cannot overflow, because the magnitude of A is at most 2,048 × 4 × 8 = 65,536. Both correlators compute exactly this sum, so pass 0 and a refinement pass with all reductions at 0 give equal taps.

A tap is stored as t = (A + 2) >>> 2, an arithmetic shift, which rounds halves up. The result always fits 16 bits (the magnitude of t is at most 16,384), so no saturation is needed. Stored words carry tI in bits 31:16 and tQ in bits 15:0.

Energy, threshold and flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weighted energy of a pass is

   E = Σ over all n of m(w'(n))² · (I(n)² + Q(n)²),

a 26-bit unsigned value (at most 16,384 × 16 × 128 = 2^25). The threshold is T = (E × THR_SCALE) >> 12, where THR_SCALE is ``THRESHOLD.THR_SCALE``. A noise-only tap has an expected stored power of about E / 128, so THR_SCALE = 32 puts the threshold at that floor and the reset value 0x0100 at eight times it.

The outlier detector reads the stored taps of the pass, and computes P(k) = tI(k)² + tQ(k)² (at most 2^29). Every pass, pass 0 included, works on the stored 16-bit taps.

- The strongest tap k* is the lowest k with the largest P(k).
- Tap k is over the threshold when P(k) > T. FIRST is the lowest such k.
- Tap k is a hit when it is over the threshold and k differs from k* by more than 1.
- A hit that has not been a hit in an earlier pass of the frame is new. The frame keeps the set of taps that have been hits.
- Each new hit at tap k raises r((W + k) mod 8) by one, saturating at 3. Several new hits at one position add up before the saturation.

Passes
~~~~~~

Pass 0 is the first-pass CIR that the real-time correlator writes during the segment, with the front end's weights and E computed on the store write path. The sequencer then runs the detector on it.

- If the pass has no new hit, the frame ends with CONVERGED.
- Otherwise, if the number of refinement passes run equals ``CONFIG.PASS_LIMIT``, the frame ends with LIMIT.
- Otherwise a refinement pass is run with the raised reductions, and the detector runs on its taps.

The frame's CIR is the stored taps of its last pass. The record gives k*, FIRST, P(k*) and T of that pass, and PASSES is the number of refinement passes run (0 to 3). PASS_LIMIT = 0 gives the first-pass CIR alone.

Rates and budgets
-----------------

A pulse arrives every two clk_smp cycles, and a full segment lasts 4,096 clk_smp cycles (32.8 us). The refinement correlator takes one pulse per clk_est cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Design
   * - Refinement pass with threshold scan
     - 2,200 clk_est cycles
     - 2,048 reads, 8 pipeline and flush, K scan and 8 for the detector and decision, 2,064 + K in all (2,088 at K = 24, 2,096 at K = 32, 2,112 at K = 48)
   * - First-pass CIR written, counted from the cycle that carries the last sample
     - K + 16 clk_smp cycles
     - front end, alignment flush, accumulate, rounding and the writes take K + 6 (38 cycles at K = 32 in the first-pass latency bench)
   * - Sample FIFO drain
     - 62.4 M pulses/s in
     - one pulse per clk_est cycle out (120 M/s)
   * - Polarity supply
     - 128 words per segment
     - 16-word FIFO, word j needed at pulse 16j
   * - Slack of a macro read into its capture flop
     - positive at the slow corner
     - 6.4 ns (512x64) and 5.3 ns (256x48, 256x32) access in an 8.0 ns period, flop placed at the pins

The read side of the refinement correlator can run at one pulse per cycle only because each tap uses one sample position. After alignment (below), tap k always reads position k mod 8, so each broadcast sample feeds K/8 taps and no tap needs a multiplexer.

Units and pipeline
------------------

Window alignment
~~~~~~~~~~~~~~~~

Both correlators first align the pulse stream to the window. The aligned pulse q holds samples W + 8q to W + 8q + 7, taken from stored pulses W div 8 + q and W div 8 + q + 1 with a rotation of W mod 8. Samples past the segment end enter with weight 0. Tap k then sums position k mod 8 of aligned pulse q with the sign of pulse q - k div 8, for every q with q - k div 8 ≥ 0. The aligner keeps the polarities of the last K/8 pulses for this. A full segment gives ceil((16,384 - W) / 8) aligned pulses.

Unit table
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - controllers A and B
     - ``fce_occ``
     - clk_smp, clk_est
     - root multiplexers and capture gate of each fast domain
   * - pclk test mux
     - ``fce_clock_mux``
     - pclk
     - scan_clk at the APB root in both test modes
   * - reset synchronizers
     - ``fce_reset_sync``
     - each
     - one per domain and per shared state
   * - segment control
     - ``fce_segment_control``
     - clk_smp
     - segment decision, word count, short segments, frame handshake, configuration copy, drop count
   * - polarity reader
     - ``fce_polarity_reader``
     - clk_smp
     - pops polarity words at pulses 16j, checks the first-word mark, discards the words of ended or unused segments
   * - front end
     - ``fce_front_end``
     - clk_smp
     - clip flags, weights, packing into pulse words
   * - aligner
     - ``fce_aligner``
     - both
     - window alignment and polarity history
   * - correlators
     - ``fce_correlator``
     - clk_smp (real-time), clk_est (refinement)
     - K complex 18-bit accumulators with a rotate path for read-out
   * - first-pass writer
     - ``fce_first_pass``
     - clk_smp
     - real-time datapath, rounding, CIR store A write, first-pass done toggle
   * - polarity FIFO
     - ``fce_async_fifo``
     - clk_est to clk_smp
     - 16 words of 17 bits (polarities and first-word mark)
   * - sample FIFO
     - ``fce_async_fifo``
     - clk_smp to clk_est
     - 8 pulse entries of 85 bits
   * - STS port
     - ``fce_sts_port``
     - clk_est
     - word count per segment, first-word mark, ``sts_ready``
   * - store writer
     - ``fce_store_writer``
     - clk_est
     - segment and side store writes, pass-0 energy
   * - read pipeline
     - ``fce_read_pipeline``
     - clk_est
     - address, macro access, capture register, bank select with weight reduction
   * - energy unit
     - ``fce_energy``
     - clk_est
     - E of a pass from eight samples per cycle
   * - weight reduction
     - ``fce_weight_reduction``
     - clk_est
     - effective weights from the reductions
   * - outlier detector
     - ``fce_outlier_detector``
     - clk_est
     - T, P(k), k*, FIRST, hits, reductions
   * - sequencer
     - ``fce_sequencer``
     - clk_est
     - frame and pass control, time-out, CIR store B write, record, held frame, count of replaced starts
   * - result port
     - ``fce_result_port``
     - clk_est
     - record words, ``res_valid``, ``res_irq``
   * - APB registers
     - ``fce_apb_regs``
     - pclk
     - registers, CIR window, slot grants, overrun count

The real-time path is front end, aligner (input every other cycle), correlator. After the last aligned pulse the correlator is rotated K times, and each tap leaving position 0 is rounded and written to CIR store A at address 64 × slot + k. The first-pass done toggle then crosses to clk_est.

The refinement read pipeline has five stages: address register, macro access, bank capture register (in the memory wrapper beside the macro pins), bank select with weight reduction into the broadcast register, and alignment. The accumulate follows in the next cycle. It reads pulses 0 to 2,047 in order, and the energy unit sees every pulse once. At the end of the reads the taps are rotated through the rounding into the outlier detector, and rotated once more into CIR store B if the pass is the last.

Sample FIFO entries
~~~~~~~~~~~~~~~~~~~

An entry carries the eight samples of a pulse (64 bits, sample i in bits 8i+7 to 8i with I in the high nibble), their eight front-end weights (16 bits, weight i in bits 2i+1 to 2i), the polarity of the pulse, a first mark, a last mark and two status bits (SHORT, UNDERRUN). A segment that completes ends on pulse 2,047 with the last mark. A segment that fails ends on an extra entry that carries only the last mark and its status.

Memories
--------

All macros are behind wrappers that tie the BIST inputs off, tie ``A_DLY`` and ``B_DLY`` to 1, and hold the read capture register. From release 2.1 CIR store B's wrapper has none: its read port's output goes straight to the APB read data register, which takes it at the end of the read's wait state and drives ``apb_prdata``.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Organisation
     - Clocks
   * - ``u_seg_ram0..3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - pulse p in bank p div 512 at address p mod 512
     - clk_est
   * - ``u_side_ram0..3``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - pulse p in bank p div 512 at address (p mod 512) div 2, half p mod 2 (bits 16:0 or 40:24), weights in the low 16 bits and polarity above them
     - clk_est
   * - ``u_cir_ram_a``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - four slots of 64 taps, written by the real-time correlator
     - write clk_smp, read clk_est
   * - ``u_cir_ram_b``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - four slots of 64 taps, the frame's final CIR
     - write clk_est, read pclk

A CIR slot is read only after its writer has finished it, and the two ports never address the same slot at once.

- CIR store A: the writer and the reader each keep a slot counter, advanced on each first-pass done toggle. Both counters and the toggle are reset by either fast reset.
- CIR store B: a four-phase handshake between the sequencer and the APB side (interface note, Where requests meet). The sequencer raises its request with the slot number held, the APB side sets the slot's busy mark once no read of it is in progress and acknowledges, the sequencer writes the K taps and drops its request, and the APB side clears the mark, updates LAST_SLOT and drops its acknowledge. The sequencer presents the record only after that. If the APB side is reset before the release is acknowledged, the sequencer waits for the reset to end and repeats the whole exchange, writing all taps again from tap 0.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Root
   * - clk_smp
     - ``clk_smp`` (west)
     - 8.0128 ns
     - controller A, ``u_occ_smp``
   * - clk_est
     - ``clk_est`` (north)
     - 8.3333 ns
     - controller B, ``u_occ_est``
   * - pclk
     - ``pclk`` (east)
     - 20.8333 ns
     - ``u_pclk_mux``
   * - scan_clk
     - ``scan_clk`` (north)
     - 40 ns
     - both controllers and ``u_pclk_mux``

The constraints create clocks on these four ports only. The controllers' outputs carry their master clocks, so no generated clock is needed. The three functional clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Domain clocks
   * - func
     - 0
     - 0
     - clk_smp, clk_est and pclk at their roots
   * - shift
     - 1
     - 1
     - scan_clk at all three roots. clk_smp and clk_est clock only the controllers' own flops.
   * - capture
     - 1
     - 0
     - two clk_smp pulses at the clk_smp root when ``scan_cap_smp`` is 1, two clk_est pulses at the clk_est root when ``scan_cap_est`` is 1, scan_clk pulses at the pclk root

A controller has a root multiplexer (``u_root_mux``, the functional clock or the test clock by ``scan_mode``), a mode multiplexer (``u_mode_mux``, the capture clock or scan_clk by ``scan_en``) and a capture gate (``u_capture_gate``, a latch-based gate on the functional clock). Its own two synchronizer flops and a 2-bit pulse counter run on the functional clock. When ``scan_en`` falls, its low level passes the synchronizer, the gate opens for exactly two functional cycles if the domain's ``scan_cap_*`` is 1, and it then stays closed until ``scan_en`` rises and falls again. The mode multiplexer switches only while both its inputs are low, because the tester holds scan_clk low around a change of ``scan_en`` and the gate is closed then. The controller flops are not scanned, because they must keep counting while the chains shift.

Root switches
~~~~~~~~~~~~~

Release 1.0 selected each root with a plain multiplexer on ``scan_mode``, and a change of ``scan_mode`` while a functional clock ran could cut a pulse. All three roots (``u_occ_smp``, ``u_occ_est`` and the APB root ``u_pclk_mux``) now have a break-before-make switch, ``fce_root_switch``. It came with release 1.1 as a functional ECO on the 1.0 layout and is part of the RTL from release 2.0.

The switch sits between the domain's functional clock and its test clock. For the two controllers the test clock is the mode multiplexer's output, and for the APB root it is scan_clk.

- Each side has its own latch-based gate (``u_func_gate`` and ``u_test_gate``, sg13g2_slgcp_1 behind ``fce_clock_gate`` with SCE tied low). An enable change takes effect only while that side's clock is low.
- The root multiplexer cell of 1.0 (``u_root_mux`` in each controller, ``u_pclk_mux`` at the APB root) combines the two gated clocks, with its select on ``test_on``.
- The functional side opens when ``scan_mode`` and ``test_on`` are both 0, through two flops on the functional clock (``func_off_stage1``, ``func_off_stage2``). They hold the side's off state, and ``func_on`` is the inverse of the second.
- The test side opens when ``scan_mode`` is 1 and ``func_on`` is 0, through two flops on the test clock (``test_on_stage1``, ``test_on_stage2``). ``test_on`` is the second.
- The test pair is cleared asynchronously while ``scan_mode`` is 0.
- The functional pair is cleared, which opens the functional side, while the domain's reset pin is low and ``scan_mode`` is 0. The domains' reset pins are ``rst_smp_n``, ``rst_est_n`` and ``presetn``.

One side therefore closes before the other opens on every change of ``scan_mode``, and ``test_on`` changes only while both gated clocks are low, so the multiplexer never passes a cut pulse. The switch adds one clock gate to every sink's insertion delay. Its flops have no functional reset and are not scanned, like the controllers' other flops. The first flop of each pair is a synchronizer.

.. list-table:: Root switch sequences
   :header-rows: 1

   * - Event
     - What the switch does
     - What the chip or tester must do
   * - Power-up, ``scan_mode`` 0
     - The test side is off at once. The functional side opens at once if the domain's reset is low, else on the second functional edge.
     - nothing
   * - Reset in func mode
     - The functional side opens at once and stays open.
     - nothing
   * - Test entry
     - The functional side closes on the second functional edge after ``scan_mode`` rises, and the test side opens on the second test clock edge after that.
     - Raise ``scan_mode`` with scan_clk low and both ``scan_cap_*`` low. Give two rising edges of every functional clock, pclk included. Then, with ``scan_en`` high, give two scan_clk pulses. Shift or capture nothing before the second of these pulses has ended.
   * - Test exit
     - The test side closes at once. The first root edge is the third functional edge, of full width.
     - Drop ``scan_mode`` after scan_clk has been low for at least 10.5 ns. In capture mode the capture gates are closed then, so the controllers' test clocks are low too. The functional clocks may run or stop.

A domain whose reset pin is low at the exit has its functional side opened at once, so its root's low phase runs from the last scan_clk fall to the next functional edge. The 10.5 ns of scan_clk low before the exit keep that phase longer than half of the slowest functional period (pclk, 10.42 ns). With the resets high the first root edge is the third functional edge, and the low phase is longer still.

The two entry pulses reach no chain, because the test gates are still closed. The two functional edges still reach the domains. With ``scan_en`` high they shift the chains and write through every clock gate's test enable, which does not matter before a full chain load. A test that keeps the functional state, such as the top testbench's capture case, raises ``scan_en`` only after those edges. If pclk is stopped during the entry, the APB switch never closes its functional side and the APB chains never shift. Entry pulses given with ``scan_en`` low never reach the controllers' test pairs, so the fast chains then shift two bits late. A switch that powers up with both sides on can cut one of the entry pulses, so nothing may be shifted or captured before the entry ends.

In each mode the multiplexer's select is static (0 in func, 1 in shift and capture), and the mode constraints state this by case analysis on the multiplexer's select pin. The gates' enable checks are then timed, and the first stages of the four pairs are bounded as crossings, since the functional and test clocks of one root are asynchronous in shift mode.

A pattern captures one domain, so paths between domains are never captured in capture mode. The constraints keep the functional bounds on them there, with that reason written beside them. In capture mode the APB domain runs on scan_clk, so the ``apb_*`` budgets are written against scan_clk there.

Test exit with a reset held
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``scan_mode`` falls while a domain's reset pin is low, the switch clears its functional pair at once (Root switches), so ``func_on`` rises with no relation to the functional clock. If it rises inside the setup window of the functional gate's latch, the first root pulse can be anything from a runt to a full pulse, and it can reach some sinks and not others. The pulses after it are whole. ``scan_en`` may be at either level across the exit and may fall later while the reset is still low. A domain whose reset pin is high at the exit keeps the last chain load until its own reset, so only the domain held in reset is considered here.

Every flop clocked from the three roots has an asynchronous reset that its domain's reset pin asserts. The synchronizer stages are cleared by the pin itself, and the synchronizer output is the pin in test mode and the cleared second stage in functional mode, so it is low on both sides of the exit. From release 3.0 it is also low during the edge itself, because the bypass gates each data input by its own select (Resets). A pulse of any shape therefore leaves every flop at its reset value.

.. list-table:: Flops on each root, release 2.0 final netlist
   :header-rows: 1

   * - Root
     - Flops
     - Reset nets
     - Not held by the domain's pin
   * - clk_smp
     - 2,160
     - ``smp_est_rst_n`` 2,093, ``smp_rst_n`` 60, ``smp_pclk_rst_n`` 1, synchronizer stages 6
     - 0
   * - clk_est
     - 2,673
     - ``est_rst_n`` 2,199, ``est_smp_rst_n`` 459, ``est_pclk_rst_n`` 9, synchronizer stages 6
     - 0
   * - pclk
     - 115
     - ``pclk_rst_n`` 93, ``pclk_est_rst_n`` 11, ``pclk_smp_rst_n`` 5, synchronizer stages 6
     - 0

The reset does not hold the clock gate latches and the SRAM arrays. A gate latch (``sg13g2_slgcp_1``) is transparent while its clock is low and takes GATE or SCE. Each GATE below is a function of flops that the reset clears, and SCE is ``scan_en``, which does not change near the exit. The latch input is therefore constant across the cut pulse, a runt leaves the latch holding that input, and every later low phase writes it again. An SRAM port starts an access only with MEN high at a rising clock edge, and the Liberty gives the clock pin at most 1% of an access's internal energy when MEN and WEN are low.

.. list-table:: Sinks that the reset does not hold
   :header-rows: 1

   * - Root
     - Group
     - Count
     - Why no corrupted value is read
   * - clk_smp
     - real-time correlator gate (``u_rt_correlator.u_accumulator_gate``)
     - 353 latches
     - GATE is ``accept_event``, the aligner's ``out_valid`` and the first-pass ``busy``, all cleared by ``smp_est_rst_n``. Written again at every low phase.
   * - clk_smp
     - configuration copy gate (``u_config_gate``)
     - 14 latches
     - GATE is not ``frame_busy``, from a flop cleared by ``smp_est_rst_n``, so it is held at 1. A runt passes only to the 26 copy registers, which ``smp_rst_n`` holds. Written again at every low phase.
   * - clk_smp
     - sample FIFO entry gates (``u_sample_fifo``, 8 entries)
     - 562 latches
     - GATE is ``write_valid``, made from ``streaming``, ``short_event`` and the front end's ``pulse_valid``, all cleared by ``smp_est_rst_n``. Written again at every low phase.
   * - clk_smp
     - CIR store A write port (``u_cir_ram_a`` port A)
     - 1 port
     - MEN is the first-pass ``cir_write``, cleared by ``smp_est_rst_n``. clk_est reads a slot only after the first-pass done toggle that follows the slot's last write, and both slot counters restart at 0 with either fast reset.
   * - clk_est
     - refinement correlator gate (``u_ref_correlator.u_accumulator_gate``)
     - 348 latches
     - GATE is the sequencer's ``pass_clear`` and ``rotate`` and the aligner's ``out_valid``, all cleared by ``est_rst_n``. Written again at every low phase.
   * - clk_est
     - polarity FIFO entry gates (``u_polarity_fifo``, 16 entries)
     - 205 latches
     - GATE is ``sts_valid`` and ``sts_ready``, and ``sts_ready`` is the FIFO's ``write_room``, cleared by ``est_smp_rst_n``. Written again at every low phase.
   * - clk_est
     - segment and side stores (``u_seg_ram0..3``, ``u_side_ram0..3``)
     - 8 ports
     - MEN is the bank enable, made from the store writer's ``entry_valid`` (``est_smp_rst_n``) and the read pipeline's ``reading`` (``est_rst_n``). A pass reads the stores only after ``segment_complete``, so all 2,048 pulses of the segment have been written since the release. The side store bits outside 16:0 and 40:24 are masked in every write and never selected.
   * - clk_est
     - CIR store A read port and CIR store B write port
     - 2 ports
     - MEN is the sequencer's ``cir_a_read`` or ``cir_b_write``, cleared by ``est_rst_n``.
   * - pclk
     - CIR store B read port (``u_cir_ram_b`` port B)
     - 1 port
     - MEN is ``cir_read``, which follows ``apb_psel``, ``apb_pwrite`` and ``apb_paddr`` during ``presetn`` because ``apb_pready`` and ``cir_wait`` are cleared. The cut pulse can therefore start a read (B_WEN is tied low). Its data is not captured, because ``cir_pending`` is cleared (in release 2.0 the capture register's load flag, merged with it). LAST_SLOT.VALID is 0 from the release until the sequencer has written all ``WINDOW_TAPS`` taps of a slot and released it, so a slot that a record names after the exit has been written since. Slot contents from before a test are not kept, because the clk_est chains and captures drive ``cir_b_write``.

The APB root has the smallest margin on the low phase before its first edge (Root switches), but it clocks no gate latch, and the argument above does not depend on the width of the first pulse.

The controllers' pulse counters and synchronizers, the switches' flops and the functional gates themselves run on the functional clock ahead of the root gate or on the test clock, so the cut pulse does not reach them. The functional gate's own latch resolves by the next low phase, where it takes ``func_on`` again.

Releases 2.0 and 2.1 left the bypass multiplexer to synthesis. In their netlists the multiplexer of ``u_rst_est`` was mapped to an ``sg13g2_a21oi_2`` and an ``sg13g2_nor2_1`` that both take ``scan_mode``, so with the pin and the second stage low its output was the complement of (``scan_mode`` or not ``scan_mode``), and ``est_rst_n`` could rise for about one gate delay as ``scan_mode`` fell. Release 3.0 builds the multiplexer from kit cells behind ``fce_reset_mux``, so that no reset net can pulse at the exit, as described in Resets.

Method: every RTL module clocked from the three roots was read for the reset of each register and the enable of each gate and SRAM port. The counts come from the release 2.0 final netlist (run c29), in which each flop, gate latch and SRAM clock pin was traced through buffers and gates to its root multiplexer, and each RESET_B through buffers to its source. A three-valued evaluation of that netlist, with one reset pin low, every other input unknown and ``scan_mode`` at 0, at 1 and unknown (for the falling edge), gives the held value of every RESET_B, GATE and MEN. ``scripts/check_exit_hold.py`` makes that evaluation on a netlist and fails if any sink of a root is not held at ``scan_mode`` 0, 1 or unknown (``make check-exit-hold``). It fails on the release 2.0 netlist, where ``est_rst_n`` is not held while ``scan_mode`` falls, and passes on the release 3.0 netlists. Release 2.1 removes the capture register and adds read data flops on pclk (98 pclk flops), all of them reset by ``pclk_rst_n``, and three sequencer flops reset by ``est_rst_n``, so the tables hold for it with those counts. No delay-annotated simulation is kept. Every case above holds for any pulse shape, and the kit's SRAM models ignore timing violations, so a simulation could not show the remaining physical question of a runt on an SRAM clock pin.

Clock trees
~~~~~~~~~~~

Each domain has its own tree below its root multiplexer, built by the flow's tree stage (``flow/cts.tcl``) rather than by the tool's tree builder. The three modes share every tree below the root, and every gate is open in shift.

- Controller A sits at the north-east corner of the clk_smp logic, controller B at the centroid of the clk_est sinks. A ``sg13g2_buf_8`` beside each controller, and one beside the APB switch, takes the port wire.
- The root multiplexer (``sg13g2_mux2_2``) drives one trunk.
- Registers and SRAM clock pins that no gate drives are clustered, at most eight within 60 um, under a ``sg13g2_buf_4`` leaf buffer.
- A clock gate is copied once for each cluster of its registers, at most six within 30 um. Eight registers and 30 um of wire would come to about 35 fF, which gives ``sg13g2_slgcp_1``, the kit's only clock gate size, 151 ps of transition at typical, over the limit. The copies sit at the same depth as the leaf buffers.
- A gate that passes under 10% of its edges on the workload is not copied, since each copy's clock pin takes every edge. The sample FIFO's eight entry gates, the polarity FIFO's sixteen and the configuration gate are raised. Each stays one ``sg13g2_slgcp_1`` at its registers' centroid and drives one buffer above leaf clusters and branch levels of its own. The gate is fed from one level above that buffer, so that the gate and the buffer take the place of two levels. A raised gate's enable is captured at the gate, earlier than at its registers by the depth of its tree, and must keep +0.3 ns of setup at global route in func and capture.
- The level above the leaves takes either leaf buffers or gate copies, never both, so that the two kinds differ by one amount on each branch. Above that, each node drives up to eight children, the fanout limit, grouped by location. The first four levels do not group across an SRAM, since the clock layers cannot cross one upright.
- Each buffer above the leaves takes the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` whose slowest transition at its loads stays within 150 ps at the slow corner, sized from the leaves up. A clock net above 150 fF keeps ``sg13g2_buf_16``. This covers the Metal5 trunks, on which the extraction gives more capacitance than any estimate, and a smaller driver would turn that difference into skew. The transitions are read after a full delay update, because after a batch of resizes the incremental update left some of them at the size before.
- The parent of every leaf driver within 0.10 ns of its domain's latest then grows one size, in up to three rounds, so that the smallest sizes do not set the insertion.
- Leaf drivers that the clock reaches more than 0.20 ns before the latest in their domain get a ``sg13g2_buf_2`` in front, at the highest tree buffer or raised gate whose leaf drivers are all early, in up to sixteen rounds.
- Clock nets are routed on Metal4 and Metal5, and the estimates use the wire capacitance of each layer from the project's slow-corner extraction.

The skew budget of 0.6 ns per domain and mode is spent as follows. The padding leaves up to 0.20 ns between leaf drivers, and the registers below one leaf driver lie within 60 um, a few picoseconds apart. So the tree stage aims at 0.30 ns. Routing then adds the difference between estimated and extracted wires. It was 0.19 ns in release 1.0, before the estimates were calibrated, and may be at most 0.08 ns from global route to the final database. That leaves 0.2 ns for the corners and the rounding of padding steps.

The insertion budget of 3.0 ns from the block pin is set by the worst mode, capture, where the clock passes the capture gate and the mode multiplexer before the switch's test side, about 0.46 ns more than in func mode. The tree stage aims at 2.80 ns in every mode, because insertion grew by 0.14 to 0.20 ns from there to the final database in release 1.0.

The clock network may take at most 20.0 mW of the block's 52.0 mW at typical on the workload run. At full activity a ``sg13g2_buf_16`` spends about 18 uW of internal power at 124.8 MHz and a ``sg13g2_buf_4`` about 4 uW, so the buffers above the leaves are kept few and small. The clock gates' copies and the leaf buffers then take the largest parts, since each sees every clock edge. Run c29 measured 15.47 mW for the clock network and 46.66 mW for the block, skew of 0.203 and 0.223 ns, and insertion of at most 2.518 ns on the final database (run record "Release 2.0: clock network power").

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - clk_smp
     - clk_est
     - sample FIFO pointers
     - Gray code, two-flop synchronizer
   * - clk_est
     - clk_smp
     - polarity FIFO pointers
     - Gray code, two-flop synchronizer
   * - clk_smp
     - clk_est
     - first-pass done toggle
     - two-flop synchronizer
   * - clk_est
     - clk_smp
     - frame done toggle
     - two-flop synchronizer
   * - clk_est
     - clk_smp
     - held-frame level, from the edge at which ``rst_smp_n`` reaches a held frame to the edge that takes its record
     - two-flop synchronizer
   * - clk_smp
     - clk_est
     - configuration copy (WIN_START, PASS_LIMIT, THR_SCALE)
     - held from the start word until the frame ends, read when the first entry arrives
   * - pclk
     - clk_smp
     - EN, CONFIG, THRESHOLD
     - EN and the configuration's ready level pass two-flop synchronizers. CONFIG and THRESHOLD change only while EN is 0, at least one APB transfer before the write that sets EN, or at ``presetn``, and while a frame is in flight only in a transfer on the first two pclk edges at which the port answers after ``presetn`` (Configuration copy). A clk_smp shadow takes them on every edge while the ready level reads 1 or clk_smp has just left its own reset, the next frame's copy takes the shadow, and the frame's copy takes the next frame's copy on every edge with no frame in flight. ``presetn`` clears the ready level's synchronizer and the next frame's load flag at once, in the clk_smp period in which the shadow may sample the clearing registers, so that sample never passes the shadow (Configuration copy).
   * - clk_smp
     - pclk
     - frame busy level, count of dropped segments
     - two-flop synchronizer, one per bit of the 3-bit Gray-coded count
   * - clk_est
     - pclk
     - CIR store B request, level of a frame in hand that is not ABORTED, count of starts replaced at the limit of waiting starts
     - two-flop synchronizer, one per bit of the 3-bit Gray-coded count, slot number held with the request
   * - pclk
     - clk_est
     - CIR store B acknowledge, IRQ_EN, interrupt clear toggle
     - two-flop synchronizer
   * - each reset
     - other domains
     - shared-state resets
     - reset synchronizer in the receiving domain

pclk adds the difference between each synchronized count and its previous value to OVERRUN. A pclk cycle spans at most three clk_smp or clk_est edges, so a count moves by less than its range of eight between two pclk samples, and a drop in every clk_smp cycle is still counted.

Gray-coded pointers and every other crossing are constrained with ``set_max_delay -ignore_clock_latency`` of at most 8.0 ns and a false hold path.

Resets
------

Each domain has its own asynchronous reset, released through a two-flop synchronizer (``fce_reset_sync``). In scan mode the synchronizers are bypassed and the tester drives the reset ports.

The bypass is a multiplexer of kit cells (``fce_reset_mux``), ``rst_out_n = (scan_mode & rst_in_n) | (~scan_mode & stage2)``, an ``sg13g2_a22oi_1`` with an inverter on ``scan_mode`` and an inverter at its output. Each data input is gated by its own select. With ``rst_in_n`` low the second stage is cleared, so both product terms stay at 0 and the output stays low whatever ``scan_mode`` does. With ``scan_mode`` at 0 only the second stage reaches the domain's reset pins, so the raw reset reaches only the synchronizer stages in functional mode. A shorter form such as ``rst_in_n & (scan_mode | stage2)`` would pass the raw reset to every reset pin of the domain in functional mode. The AND of two reset pins in front of the six synchronizers of shared state is one kit cell (``fce_reset_and``). Both are instantiated as cells so that synthesis and repair keep their form.

All state shared between two domains is reset by either domain's reset, synchronized into each side, so that a reset of one domain alone never leaves the two ends out of step. This covers both FIFOs, the word count of the STS port, the discard count of the polarity reader, the done and request toggles, the CIR store A slot counters, the CIR store B handshake and the interrupt clear toggle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Effect on the frame in flight
   * - ``rst_smp_n``
     - clk_smp domain; state shared with clk_est and pclk
     - The segment ends. If its first entry has not yet reached clk_est, it leaves no trace (Records across resets). Otherwise the sequencer sees the shared reset and ends the frame with ABORTED, unless the frame's CIR store B request has started or its record without a CIR has been decided. Such a frame is held and completes (Records across resets).
   * - ``rst_est_n``
     - clk_est domain; state shared with clk_smp and pclk
     - The frame is dropped with no record. The clk_smp side sees its shared reset and ends the segment.
   * - ``presetn``
     - pclk domain; state shared with clk_smp and clk_est
     - Registers return to their reset values. The clk_smp configuration copy keeps the values written before the reset until the release has crossed into clk_smp, and follows the registers again before the next start word is accepted (Configuration copy). The frame completes. A CIR store B exchange that was cut is repeated.

Configuration copy
~~~~~~~~~~~~~~~~~~

Each frame runs with the CONFIG and THRESHOLD values that the registers hold at its start word. clk_smp keeps them in three stages:

- the shadow (``shadow_win_start``, ``shadow_pass_limit``, ``shadow_thr_scale``) takes the registers on every clk_smp edge while ``ready_synced`` or ``own_reset_left`` is 1;
- the next frame's copy (``next_*``) takes the shadow on every edge while ``copy_open`` is 1;
- the frame's copy behind ``u_config_gate`` takes the next frame's copy on every edge with no frame in flight, and holds from the accepted start word until the frame ends.

A start word therefore gets the values of two clk_smp edges before it. The registers cannot change in those edges, because they are written only while EN is 0 and STATUS.BUSY reads 0, at least one APB transfer before the write that sets EN, so any write has reached the copy before EN reads 1 in clk_smp. BUSY reads 0 with a frame in flight only in a transfer whose setup phase ends on one of the first two pclk edges at which the port answers after ``presetn``, while its synchronizers refill (interface note, APB port). The first two stages load whether or not a frame is in flight, so the copy follows every such write, also one made in such a transfer or while clk_smp is stopped, once clk_smp runs and the frame has ended. The frame in flight keeps its own copy.

The ready level starts at ``config_ready``, a pclk flop that ``presetn`` clears and that rises on the first pclk edge after the release. Its synchronizer ``u_ready_sync`` and the load flags ``copy_open`` and ``copy_open_held`` are cleared by ``smp_pclk_rst_n``, which ``presetn`` asserts at once. ``presetn`` clears CONFIG and THRESHOLD at the same time, and the shadow can sample them while they change on the first clk_smp edge after the assertion. By the next edge the reset has cleared ``copy_open``, so that sample never reaches the next frame's copy. This needs the path from ``presetn`` through ``copy_open`` to the next frame's copy to be shorter than one clk_smp period plus the registers' own path from ``presetn`` to the shadow. ``make copy-race`` times both paths at each corner on the final database and fails with less than 0.5 ns to spare.

The next frame's copy loads on every edge while ``copy_open`` is 1, so when ``copy_open`` falls close to an edge the copy's input equals its value, and the late select changes nothing. The frame's copy has a gate of its own, enabled by ``frame_busy`` alone. A reset that clears ``frame_busy`` can pass a runt to it, and the copy then loads again on the next edge, before any start word can be accepted.

- A frame in flight keeps its copy through ``presetn``, because the frame's copy loads only with no frame in flight.
- A start word on the two clk_smp edges after the assertion, or three where a synchronizer resolves late, can still be accepted, because EN and ``copy_current`` reach the start decision through synchronizers. Its frame gets the values that the next frame's copy held at the assertion, those written before ``presetn``, even where a frame has just ended, since that copy was loading through the frame.
- From then until the release has crossed, start words are ignored, because EN reads 0 in clk_smp, and the copies hold.
- After the release, the shadow loads on the edge after ``ready_synced`` rises and the next frame's copy one edge later. ``copy_open_held`` rises one edge after ``copy_open`` and then passes the two-flop ``u_current_sync``, and the start decision takes EN as 1 only while ``copy_current`` is 1. ``copy_open`` reaches the start decision only in this way, because its assertion does not follow the clock, and ``copy_open_held`` is 1 only once ``copy_open`` has stood for a whole edge. EN can be set on the same pclk edge as ``config_ready`` at the earliest, so a start word is accepted from the seventh clk_smp edge after that edge, or the eighth where a synchronizer resolves late, and its frame gets the registers' values after the reset.

``rst_smp_n`` alone changes no register. It clears the three stages, ``u_ready_sync`` and the load flags with the rest of the clk_smp side, and sets ``own_reset_left``, which keeps the shadow and the next frame's copy loading from the first edge after the synchronizer's release until ``ready_synced`` has risen. ``u_current_sync`` leaves the reset at 1, and ``next_valid`` shows that the next frame's copy has loaded since the reset. The shadow loads on the third edge after the release of ``rst_smp_n``, the next frame's copy on the fourth, and the frame's copy on the start word's own edge, so start words are taken from the fifth edge, as in Clocks during a reset. A ``presetn`` that comes before the fourth edge stops that load, and a start word is then ignored until the copy has loaded after the release.

Records across resets
~~~~~~~~~~~~~~~~~~~~~

A segment is owed a record from the clk_est cycle in which the store writer takes its first sample FIFO entry. A segment that ``rst_smp_n`` ends before that cycle, from its accepted start word until its first entry has crossed the sample FIFO, leaves no trace. It gives no record and no OVERRUN count, FRAME does not advance, and its polarity words are discarded with the polarity FIFO. STATUS.BUSY reads 0 once the reset has crossed into pclk, unless clk_est holds a frame that ``rst_smp_n`` did not end. The sequencer never sees the segment, because the reset clears both ends of the sample FIFO and the store writer.

From that cycle on, a segment gives exactly one record, in segment order, or, at the limit below, one OVERRUN count in its place. When ``rst_smp_n`` reaches the sequencer, the frame in hand is ended with ABORTED, unless its CIR store B request has started or its record without a CIR (SHORT, UNDERRUN or TIMEOUT) has already been decided. Such a frame is held. It completes, and its record keeps its own flags.

From the clk_est edge at which the reset reaches a held frame until the clk_est edge that takes its record, clk_est tells clk_smp so through a two-flop synchronizer, and clk_smp accepts no segment. A start word is dropped at the sample port, its polarity words are discarded and OVERRUN counts it, exactly as for a start while a frame is in flight, and it gives no record. Starts are accepted again from the fifth clk_smp edge after the edge that takes the held record. No new segment is therefore written while a held frame still needs its first-pass CIR, which a frame without a refinement pass copies from its CIR store A slot into CIR store B.

Segment starts wait for the sequencer only behind an ABORTED record that waits on ``res_ready``. The oldest waiting start is the one the sequencer takes next, and up to three more wait behind it in a 2-bit count. Every waiting start but the newest was ended by ``rst_smp_n``, because clk_smp accepts a new segment only after a reset has made it forget the last one. The count therefore goes up by one for each segment start that arrives while a start waits, and never for a reset. Two ``rst_smp_n`` pulses with no segment start between them end one segment and give one ABORTED record. Each waiting start leaves in turn, as an ABORTED record or, the newest if no reset ended it, as a normal frame.

A segment start that arrives while three starts wait behind the oldest takes the place of the newest of them, which ``rst_smp_n`` has ended. The replaced start gets no record, and clk_est counts it in STATUS.OVERRUN as a dropped segment. Apart from a segment that EN ignores and one that leaves no trace (above), a segment start therefore goes without a record only where OVERRUN counts it. That is a start dropped behind a frame in flight or a held frame, and a waiting start replaced by the fifth start behind one ABORTED record.

Minimum length
~~~~~~~~~~~~~~

A reset acts at once on the flops that it clears, in every domain, because each reset synchronizer and each shared-state flop is cleared asynchronously. What needs time is the event that the other domains see. The sequencer sees a shared reset through a two-flop synchronizer, and the APB side sees the CIR store B request drop through one. The slowest such path is a reset observed in pclk: one pclk cycle for the sampling uncertainty of an asynchronous edge and two for the synchronizer stages, 3 pclk cycles (62.5 ns) in all. We specify 8 pclk cycles (167 ns), which leaves 2.7 times that, so that a reset taken from a slower system counter still clears every domain in one pulse.

Clocks during a reset
~~~~~~~~~~~~~~~~~~~~~

clk_est and pclk must run for the whole minimum length of every reset, because the sequencer and the APB side see the shared resets through their own synchronizers and the length above is counted in pclk cycles.

clk_smp may be stopped before, during or after a reset, because the RF synthesizer stops at the end of each frame and may not have started at power-up. It must stop and start without a shortened pulse. Assertion still clears every clk_smp flop at once, since it is asynchronous. Release waits for the clock, so the clk_smp domain and its side of the shared state stay in reset until the second rising edge of clk_smp after both the release and the clock start. Meanwhile clk_est and pclk leave reset on their own edges.

.. list-table::
   :header-rows: 1

   * - Reset with clk_smp stopped
     - Effect
   * - ``rst_smp_n``
     - The segment in flight ends at the assertion, and the sequencer ends the frame as with the clock running. After the release the STS port takes words for the next segment while clk_smp is still stopped, until the polarity FIFO holds 16, and keeps them for that segment.
   * - ``rst_est_n``
     - The clk_smp side of the shared state clears at the assertion, so a segment or first-pass CIR write that the stop cut is dropped with no record. The clk_smp registers of its own domain (EN as seen in clk_smp, the configuration copy) keep their values. The STS port behaves as after ``rst_smp_n``.
   * - ``presetn``
     - The registers return to their reset values and the frame in flight completes in clk_est. The clk_smp side of the state shared with pclk, the configuration's ready level included, is cleared at the assertion and stays cleared until clk_smp runs. EN as seen in clk_smp and the configuration copy keep their old values until then. The copy takes the registers' values again by the eighth edge after the clock starts, inside the 16 edges that must pass before the first start word.

After clk_smp starts, at least 16 rising edges of clk_smp must pass before the edge that samples the first ``smp_sos``. The design needs 4 after ``rst_smp_n``, two to release the synchronizer and two to bring EN across, and 2 after ``rst_est_n`` alone. The configuration copy is loaded on the fourth edge after ``rst_smp_n`` (Configuration copy). After ``presetn`` with clk_smp stopped, start words are taken from the ninth edge, once the release and the ready level have crossed and the copy has loaded. The words already in the polarity FIFO become visible to the clk_smp side on the fifth edge, before the first pulse of a segment that starts there needs them. The rule leaves at least 7 edges of margin, and a start word that comes earlier is undefined.

Note that the clk_smp view of a frame clears only on clk_smp edges. After a frame that ends while clk_smp is stopped, STATUS.BUSY therefore stays 1, and writes to CONFIG and THRESHOLD return PSLVERR, until clk_smp has run for 3 edges and the level has crossed into pclk. After ``presetn`` with clk_smp stopped in such a frame, the host writes the configuration once clk_smp runs again and BUSY reads 0. After ``rst_smp_n`` or ``rst_est_n`` the view is cleared, so BUSY reads 0 while the clock is still stopped, unless clk_est holds a frame that ``rst_smp_n`` did not end.

Floorplan
---------

The die is about 1.5:1, wide east-west. Its core is set by 52% starting utilization: the cell area after the scan swap plus the macros (1.076 mm²), over the core less the keep-out. At the planned size this gives about 2,140 x 1,425 um. Macro pins are all on Metal2 at the bottom edge, and the macros block Metal1 to Metal4. Metal5 runs horizontally and TopMetal1 carries only the grid, so no signal can cross a macro north to south, and every macro faces its logic.

- The segment banks form the north and south rows, their pins toward the refinement correlator in the centre. The bank capture registers sit in a channel along each row, and the bank select and broadcast register sit in the centre.
- The side stores stand in back-to-back pairs at the west and east ends. The upper one (mirrored) faces up into the north capture channel, which it shares with the nearest segment bank, and the lower one faces down into the core.
- CIR store A sits between the clk_smp logic and the centre, and CIR store B between the centre and the APB logic.
- Facing macro edges are at least 80 um apart, and a capture channel shared by two rows at least 140 um. The halo is 40 um where no pins face.
- The keep-out for the chip's process monitor is 150 x 150 um, centred on the south edge, a placement and Metal1 to Metal3 routing blockage with a 20 um halo.
- Pins: the sample port and clk_smp on the west edge, the STS port, clk_est and the test port on the north edge, results, APB and pclk on the east edge.

The clk_est tree spans the die, so controller B sits at the centroid of its sinks and its pin reaches it by a trunk. scan_clk enters at the west end of the north edge and controller A sits at the north-east corner of the clk_smp logic, so that the clk_smp insertion in shift mode stays within 3.0 ns.

Power grid
----------

Metal1 rails join TopMetal1 straps through via stacks. Metal5 straps are laid only over the macros, where they cross the macros' Metal4 supply pins. Metal5 in the standard-cell area stays free for signals. The chip's TopMetal2 straps cross our TopMetal1 straps, and those crossings are the feed points for the IR analysis (integration notes). The limit is 3% static drop per rail.

Scan and clock gating
---------------------

Flops are swapped to sg13g2_sdfrbpq_1 before the grid is built and stitched by location after global placement, into eight chains. No chain crosses a clock domain or ends on a synchronizer's first stage. The controllers' flops are left out, as explained above, and so are the APB switch's, since in a chain its test pair would move the APB root's select while the chains shift. Clock gates are sg13g2_slgcp_1 behind ``fce_clock_gate``, with SCE on ``scan_en``. They gate both correlators' accumulators, the FIFO storage and the configuration registers. Release 3.1 adds 24 gates on groups of registers that load on under about a third of the edges: the real-time aligner's input state and output, the front end's assembly and output, the capture registers of the segment, side and CIR A stores, the store writer's entry, the pass-0 energy, the polarity reader's hold and word index, the first pass's tap index, four groups of the outlier detector, the sequencer's segment parameters and the segment control's word count. Each gate's enable is the group's own load condition, so the registers load on the same cycles as before. The refinement aligner and energy keep their enables on the free-running clock, since they load on over half of the edges.

Size
----

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (synthesized, K = 32)
     - Flops
   * - Real-time correlator
     - 6,000
     - 1,150
   * - Refinement correlator
     - 6,000
     - 1,150
   * - Outlier detector, energy, weight reduction
     - 3,350
     - 280
   * - Read pipeline, capture registers
     - 1,100
     - 550
   * - FIFOs, store writer
     - 2,200
     - 970
   * - Front end
     - 600
     - 180
   * - Sequencer, result port, APB, crossings, controllers
     - 2,300
     - 590

These are the plan's estimates, 21,550 cells and 4,870 flops. Scan, the clock trees, about 2,000 hold cells and repair buffers bring them to about 28,000 as placed at K = 32, and each 8 taps adds about 3,000. Cells are counted at the first synthesis and after the first placement, and K is then set to come nearest 31,000 placed cells. The counts are kept in the run records.
