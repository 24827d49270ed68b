Fornacite-CE interface
======================

Fornacite-CE has four functional interfaces and a test port. Each interface is synchronous to one clock, and every output comes from a register. This note gives what is seen at the ports and registers, fully enough to verify the block from outside. The arithmetic that produces the results is in the specification (Function).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_smp``
     - in
     - 1
     - 
     - west
     - sample clock, 124.8 MHz
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - west
     - reset of the sample domain, active low
   * - ``smp_data``
     - in
     - 32
     - clk_smp
     - west
     - four complex samples
   * - ``smp_valid``
     - in
     - 1
     - clk_smp
     - west
     - ``smp_data`` holds a word
   * - ``smp_sos``
     - in
     - 1
     - clk_smp
     - west
     - the word starts a segment
   * - ``smp_eos``
     - in
     - 1
     - clk_smp
     - west
     - the word ends a segment
   * - ``clk_est``
     - in
     - 1
     - 
     - north
     - estimator clock, 120 MHz
   * - ``rst_est_n``
     - in
     - 1
     - async
     - north
     - reset of the estimator domain, active low
   * - ``sts_pol``
     - in
     - 16
     - clk_est
     - north
     - sixteen pulse polarities
   * - ``sts_valid``
     - in
     - 1
     - clk_est
     - north
     - ``sts_pol`` holds a word
   * - ``sts_ready``
     - out
     - 1
     - clk_est
     - north
     - the block takes the word
   * - ``res_data``
     - out
     - 32
     - clk_est
     - east
     - result record word
   * - ``res_valid``
     - out
     - 1
     - clk_est
     - east
     - ``res_data`` holds a word
   * - ``res_ready``
     - in
     - 1
     - clk_est
     - east
     - the ranging processor takes the word
   * - ``res_irq``
     - out
     - 1
     - clk_est
     - east
     - result interrupt, active high
   * - ``pclk``
     - in
     - 1
     - 
     - east
     - APB clock, 48 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - east
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - east
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - east
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - east
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - east
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - east
     - APB3 response
   * - ``scan_clk``
     - in
     - 1
     - 
     - north
     - test clock, 25 MHz, shift and APB capture
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - test mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - north
     - shift enable
   * - ``scan_cap_smp``, ``scan_cap_est``
     - in
     - 1
     - static
     - north
     - capture pulses for the sample or estimator domain
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - north
     - chain outputs, 0 while ``scan_en`` is low

Every input is sampled on the rising edge of its clock. ``scan_in`` and ``scan_out`` are joined to the chains during layout, so in the RTL ``scan_out`` is ``scan_in`` gated by ``scan_en``.

Sample port
-----------

A word on ``smp_data`` holds four consecutive samples, the earliest in the low byte. Sample j (0 to 3) has I in bits 8j+7 to 8j+4 and Q in bits 8j+3 to 8j, both two's complement (-8 to 7). ``smp_sos`` and ``smp_eos`` count only on a cycle with ``smp_valid`` high, and cycles with ``smp_valid`` low are skipped without effect.

A segment is the words from one with ``smp_sos`` up to the first one with ``smp_eos`` or the 4,096th word, whichever comes first. A full segment has 4,096 words (16,384 samples, 2,048 pulses of eight samples). Words outside a segment are ignored, and so are words after the 4,096th until the next ``smp_sos``.

- A segment whose ``smp_eos`` comes before its 4,096th word is short. It is reported with the SHORT flag and no CIR.
- A word with ``smp_sos`` inside an open segment closes that segment as short and is then handled as a new start.
- A word with both ``smp_sos`` and ``smp_eos`` is a short segment of one word.

At the start word the block decides, once, what to do with the segment:

- ``CTRL.EN`` is 0 (as seen in clk_smp), or the configuration copy has not yet loaded after a reset (Resets): the segment is ignored.
- ``CTRL.EN`` is 1 and a frame is in flight, a held frame included (Resets): the segment is dropped whole and ``STATUS.OVERRUN`` counts it.
- Otherwise the segment is accepted. It becomes the frame in flight, and ``CONFIG`` and ``THRESHOLD`` are copied for it.

A frame stays in flight from its start word until its last result word has been taken on the result port, or until it is ended by a reset. So holding ``res_ready`` low keeps the frame in flight, and later segments are dropped as overruns. With three refinement passes the last result word is taken at least 10,000 clk_est cycles after the start word (about 3,938 for the 4,096 words and 2,064 + ``WINDOW_TAPS`` for each pass, specification Rates and budgets), so segments that come back to back at the sample rate (every 4,096 words) are accepted every third time at most. clk_smp sees the end of a frame within 4 of its cycles after the clk_est edge that takes the last result word, so a start word from the fifth clk_smp edge after that edge is not dropped for it.

``clk_smp`` must keep running for ``WINDOW_TAPS`` + 24 cycles after the word that ends a segment, because the first-pass CIR is written in those cycles (see the integration notes). If clk_smp stops after the last pulse has been stored in clk_est but before the first-pass CIR is complete, the frame ends 256 clk_est cycles after that pulse was stored, with TIMEOUT. If it stops earlier still, the frame stays in flight until a reset.

STS polarity port
-----------------

A transfer takes place on each clk_est edge with ``sts_valid`` and ``sts_ready`` both high. Word j (0 to 127) of a segment carries the polarities of pulses 16j to 16j+15, pulse 16j+i in bit i. A bit of 0 is a positive pulse and 1 a negative one, whose eight samples are negated.

The block consumes exactly 128 words for every segment that the sample port delivers, whether it is accepted, dropped or ignored. Words are kept in a 16-word FIFO, so the secure element can run up to 16 words ahead. Word j of an accepted segment must have been transferred at least 16 clk_est cycles before the sample word that starts pulse 16j reaches the block. With less lead the outcome is free, and the segment either completes normally or ends as a polarity underrun (UNDERRUN flag, no CIR). A word 0 that is not the first of its segment also ends the segment as a polarity underrun. The words of an ignored, dropped or ended segment are discarded as they arrive, until 128 words of that segment have been taken. The block keeps count of at most seven segments whose words are still owed. If the secure element falls further behind than that, the alignment is lost until the next fast-domain reset.

The block counts words per segment and marks word 0 of each. Either fast-domain reset (``rst_smp_n`` or ``rst_est_n``) clears the count and the FIFO, and the secure element must then restart at word 0 of the next segment to start. ``sts_ready`` is low while either of these resets is asserted and for the synchronizer release that follows it, and while the FIFO is full.

Result port
-----------

Each frame gives one record of four words. A word is transferred on a clk_est edge with ``res_valid`` and ``res_ready`` both high. ``res_valid`` stays high and ``res_data`` stays unchanged until the word is taken, and words 1 to 3 follow without gaps while ``res_ready`` is high. ``res_ready`` may be held low for any time.

.. list-table:: Record word 0, header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - FRAME
     - record number, counted from 0 after ``rst_est_n``, modulo 256
   * - 23:18
     - 
     - 0
   * - 17:16
     - SLOT
     - CIR store B slot that holds the CIR, or 0 when CIR_VALID is 0. Frames with a CIR take the slots in turn (0, 1, 2, 3, 0), from slot 0 after ``rst_est_n``.
   * - 15:10
     - 
     - 0
   * - 9:8
     - PASSES
     - refinement passes run (0 to 3), and in an ABORTED record the passes started before the abort
   * - 7
     - CIR_VALID
     - a CIR was written to SLOT
   * - 6
     - FIRST_VALID
     - some tap of the last pass is over the threshold
   * - 5
     - TIMEOUT
     - the first-pass CIR did not arrive in time
   * - 4
     - ABORTED
     - ``rst_smp_n`` ended the frame
   * - 3
     - UNDERRUN
     - a polarity word was late or out of order
   * - 2
     - SHORT
     - the segment ended before 4,096 words
   * - 1
     - LIMIT
     - the last pass flagged new taps and PASS_LIMIT stopped the frame
   * - 0
     - CONVERGED
     - the last pass flagged no new tap

.. list-table:: Record words 1 to 3
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 1
     - 7:0
     - STRONGEST, the tap k* with the largest squared magnitude
   * - 1
     - 15:8
     - FIRST, the lowest tap over the threshold (0 when FIRST_VALID is 0)
   * - 1
     - 31:16
     - 0
   * - 2
     - 31:0
     - squared magnitude of tap k*
   * - 3
     - 31:0
     - threshold T of the last pass

A record with CIR_VALID at 0 (SHORT, UNDERRUN, ABORTED or TIMEOUT) has words 1 to 3 at zero. CIR_VALID is 1 exactly when one of CONVERGED and LIMIT is set.

``res_valid`` rises for word 0 only after the CIR has been written to CIR store B and the APB side has updated ``LAST_SLOT``, so a host that reads the CIR on ``res_irq`` always finds it complete. With no reset, the record is presented within 2,200 × (PASSES + 1) clk_est cycles of the segment's last word.

``res_irq`` is a clk_est register. It is set in the cycle in which word 0 is first presented, and is cleared by a write of 1 to ``IRQ_CLEAR.CLEAR``. It is seen on the port only while ``CTRL.IRQ_EN`` is 1. If a record is presented in the same clk_est cycle in which a clear arrives, the interrupt stays set.

APB port
--------

The port is APB3 (AMBA APB Protocol Specification, version 2.0, APB3 transfers with PREADY and PSLVERR). Register accesses and writes into the CIR window take no wait state, and reads of the CIR window take one. ``apb_prdata`` comes from one register per bit, which takes the register word at a register read's setup phase and CIR store B's output at the end of a CIR read's wait state, and it is defined only while ``apb_pready`` is high. The block decodes each transfer in its setup phase, from ``apb_psel``, and answers in the access phase, so ``apb_penable`` is not used. Addresses are byte addresses, and bits 1:0 of ``apb_paddr`` are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - CTRL
     - RW
     - 0: EN (0), 1: IRQ_EN (0)
   * - 0x004
     - CONFIG
     - RW, configuration
     - 7:0: WIN_START (0), 9:8: PASS_LIMIT (3)
   * - 0x008
     - THRESHOLD
     - RW, configuration
     - 15:0: THR_SCALE (0x0100)
   * - 0x00C
     - STATUS
     - RO, write clears OVERRUN
     - 0: BUSY, 15:8: OVERRUN
   * - 0x010
     - LAST_SLOT
     - RO
     - 1:0: SLOT (0), 8: VALID (0)
   * - 0x014
     - IRQ_CLEAR
     - WO, reads as 0
     - 0: CLEAR
   * - 0x018
     - PARAMS
     - RO
     - 7:0: WINDOW_TAPS
   * - 0x800 to 0xBFC
     - CIR
     - RO
     - word 64s + k: tap k of slot s, I in 31:16 and Q in 15:0

Fields not named read as 0, and writes to them are ignored. Other addresses read as 0, and writes to them are ignored without error.

- BUSY is 1 while clk_smp has a frame in flight or clk_est holds a frame that ``rst_smp_n`` did not end, each synchronized into pclk. The clk_smp view clears only on clk_smp edges, so after a frame that ends while clk_smp is stopped BUSY stays 1 until clk_smp has run for 3 edges. After ``presetn``, BUSY passes its synchronizers again from the release: in a transfer whose setup phase ends on one of the first two pclk edges at which the port answers (the third and fourth after the release, or the fourth and fifth where the reset synchronizer resolves late), BUSY reads 0 even while a frame is in flight, and a write to CONFIG or THRESHOLD is taken without PSLVERR. That frame keeps its own configuration, and the written values apply from the next accepted start word (specification, Configuration copy). From the next edge BUSY shows the frame again.
- OVERRUN counts dropped segments, and aborted segments whose record was replaced at the limit of waiting starts (Resets), and stops at 255. Every drop is counted, up to one per clk_smp cycle (consecutive one-word segments included). The one exception is a segment dropped less than 4 pclk cycles before ``rst_smp_n`` is asserted (``rst_est_n`` for a start replaced in clk_est), which may go uncounted. Any write to STATUS sets OVERRUN to 0. A drop that reaches pclk in the cycle of the clearing write is counted after it, so a single such drop leaves OVERRUN at 1.
- BUSY and OVERRUN show an event within 4 pclk cycles of the clk_smp or clk_est edge at which it happens.
- A write to CTRL or IRQ_CLEAR acts on ``res_irq`` within 4 clk_est cycles of the pclk edge that ends its setup phase.
- LAST_SLOT holds the slot of the newest complete CIR. VALID is 0 until a CIR has been completed since ``presetn``.
- A CIR read returns tap k of slot s as written for the record that named slot s. Taps k of ``WINDOW_TAPS`` and above read as 0. A slot that has not been written since power-up reads undefined data.

PSLVERR is given in exactly these cases, and the transfer then has no effect:

- A write to CONFIG or THRESHOLD while EN is 1 or BUSY is 1.
- A write into the CIR window.
- A read of a CIR slot that is being written. The read returns 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A CIR slot being written and an APB read of it
     - The writer first asks the APB side for the slot. The APB side marks the slot busy only when no read of it is in progress, and then grants it. A read that starts while the slot is busy gets 0 and PSLVERR. The slot is released only after the last tap is written, and the release is acknowledged before ``res_valid`` rises.
   * - APB write of CONFIG or THRESHOLD while EN is 1 or BUSY is 1
     - PSLVERR, the register keeps its value. A frame in flight always uses the copy taken at its start word, so an accepted write never changes a frame in flight.
   * - Clearing EN while a segment starts
     - The segment is accepted if clk_smp still sees EN at 1 on its start word, and the frame completes with the CONFIG and THRESHOLD that were in place while EN was 1. clk_smp sees a change of EN within 3 clk_smp cycles (24 ns).
   * - A segment start while a frame is in flight
     - The segment is dropped whole and counted in OVERRUN, its polarity words are discarded, and the frame in flight is not disturbed.
   * - Back-pressure on results
     - The record waits, the frame stays in flight, and segments that start meanwhile are dropped. No result is lost.
   * - A record and an interrupt clear in the same clk_est cycle
     - The interrupt stays set.
   * - A dropped segment and a write to STATUS in the same pclk cycle
     - OVERRUN reads 1 afterwards.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its domain. While a reset is asserted, and until its release has passed the synchronizer, the port behind it accepts no transfer: the sample port ignores its words, ``sts_ready`` and ``res_valid`` are low, and APB transfers are not answered (``apb_pready`` low). A reset must last at least 8 pclk cycles (167 ns) with all three functional clocks running. The specification (Resets) derives this length.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect at the ports
   * - ``rst_smp_n``
     - The segment in flight is ended. If its first sample FIFO entry has not yet reached clk_est, the segment leaves no trace: no record, no OVERRUN count, FRAME unchanged. Otherwise the frame is held if the reset reaches clk_est after its CIR store B request, or after its record without a CIR has been decided. A held frame completes and its record keeps its own flags. Any other frame is sent as ABORTED with no CIR. The polarity FIFO and word count are cleared.
   * - ``rst_est_n``
     - The frame in flight is dropped with no record. ``sts_ready`` and ``res_valid`` are low during the reset, and a record that was being sent is lost. The polarity FIFO and word count are cleared. FRAME restarts at 0.
   * - ``presetn``
     - The registers return to their reset values, so EN is 0. EN reads 0 in clk_smp two clk_smp edges after the assertion, or three where the synchronizer resolves late. A start word that clk_smp accepts on those edges gives a frame with the CONFIG and THRESHOLD written before ``presetn``. After the release, a start word is accepted from the seventh clk_smp edge after the first pclk edge at which EN can be set again, or the eighth, and every frame then gets the values that CONFIG and THRESHOLD hold at its start word, whether clk_smp ran through the reset or was stopped and started again as the integration notes require. The frame in flight completes and keeps its own configuration. If its CIR was being written to CIR store B and the release was not yet acknowledged, the whole CIR is written again once the reset has ended. LAST_SLOT.VALID is 0 until the next CIR completes. A pending interrupt stays set in clk_est and shows again once IRQ_EN is set.

The sample port sees start words from the third clk_smp edge after the release of ``rst_smp_n`` or ``rst_est_n``. After ``rst_smp_n``, EN as seen in clk_smp stays 0 up to the fourth edge, so a segment that starts on the third or fourth edge is ignored and its polarity words are discarded. A start word on the first or second edge is not seen at all, and the secure element must supply no words for it.

After ``rst_smp_n`` alone, clk_est holds a frame on its own if the reset reached clk_est after the frame's CIR store B request, or after its record without a CIR (SHORT, UNDERRUN or TIMEOUT) had been decided. The held frame completes, and its record keeps its own flags. STATUS.BUSY stays 1 until that record has been taken. A segment that starts while the frame is held is dropped whole and counted in OVERRUN, its polarity words are discarded, and it gives no record. Start words are accepted again as after any frame in flight (Sample port).

Segment starts wait only behind an ABORTED record. While such a record waits on ``res_ready``, segments that start, each after its own ``rst_smp_n``, wait in order and each gives its own record. The record is ABORTED for a segment that a reset ended, and the newest, if no reset ended it, runs as a normal frame. Two ``rst_smp_n`` pulses with no segment start between them give one ABORTED record. Up to four starts wait, the oldest and three behind it. A fifth start takes the place of the newest aborted one, whose record is then missing and counted in OVERRUN instead. The specification (Records across resets) gives the rule.

After a reset of any one domain, the next accepted segment is processed exactly as after a reset of all three.
