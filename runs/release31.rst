Release 3.1: power recovery (trials t32 and t33, run c32)
=========================================================

Release 3.1 is release 3.0 with 24 new clock gates in the RTL, implemented afresh from synthesis with mended tree sizing, raised gates, the ``apb_prdata`` registers beside their pins and reset branch levels split by span. The function, the top testbench and every limit are unchanged. Three builds made the figures below:

- Trial t32, in the working checkout with THREADS=8, from synthesis to GDS with the gated RTL, the sizing fix and nine raised gates (the sample FIFO's entry gates and the configuration gate). A power-only sign-off run on its final database (``signoff run --only power``, -j 6) read 41.729 mW.
- Trial t33, the same database from the reset stage on, with the polarity FIFO's sixteen entry gates raised as well, built by hand to global route at THREADS=4.
- Run c32, the release run: ``make signoff`` on a clean checkout of commit 50cbdf7 beside the lock, with empty build and home folders and THREADS=8.

Up to global route, c32 repeated t33: the same copies, sizes and padding, and the same skew and insertion table. Figures marked t32 or t33 come from the trials, all others from c32.

Where the power went in 3.0
---------------------------

``scripts/power_split.py`` splits the sign-off power table by unit and kind (``make power-split``; runs/power_split_c31.txt for 3.0, runs/power_split_c32.txt for 3.1). In run c31 the registers and SRAMs took 26.294 mW of 48.851 mW. The 2,126 ungated registers took 10.97 mW at about 5.3 uW each, the 2,828 gated ones 5.03 mW, the SRAMs 10.30 mW. The 1,480 gate copies took 4.59 mW and the tree and padding buffers 13.01 mW. The register groups that share a load enable, their share of the workload's edges, the copies that each would get in 3.0's placement and the enable slack at global route are listed in the run record "Release 3.1: register clock gating candidates", which was committed before the RTL change (e7fc095).

Tree sizing
-----------

Release 3.0's sizing session took ``sg13g2_buf_16`` for 120 of level 2's buffers, where 2.0 took 9 under the same 150 ps aim. The sizing tries one size at a time for all undecided buffers of a level, with one ``estimate_parasitics -placement`` per try, and reads the slowest transition at each buffer's loads. We repeated the session on c31's database before sizing (``4_1_trees.odb``) with a line per buffer and try. For the clk_est gate tree the transitions did not change between the first three sizes:

.. code-block:: text

    pass level buffer                       size           load slew  load pF  input slew
    1    2     clk_est_gate_tree_level2_0   sg13g2_buf_2   0.239956   0.0733   0.156320
    1    2     clk_est_gate_tree_level2_0   sg13g2_buf_4   0.239956   0.0732   0.156320
    1    2     clk_est_gate_tree_level2_0   sg13g2_buf_8   0.239956   0.0723   0.156320
    1    2     clk_est_gate_tree_level2_0   sg13g2_buf_16  0.054594   0.0722   0.193125
    1    2     clk_smp_gate_tree_level2_0   sg13g2_buf_2   0.227196   0.0692   0.066798
    1    2     clk_smp_gate_tree_level2_0   sg13g2_buf_4   0.129152   0.0692   0.070057

The load capacitance follows each size, so the parasitics were estimated again, but the transitions of the clk_est loads stayed those of ``sg13g2_buf_2`` until the largest size, which the sizing takes without a test. In a new session on the same database, the same buffer resized by itself reads 0.240, 0.138, 0.079 and 0.055 ns for the four sizes, and the whole level resized at once reads the same. ``sta::delays_invalid`` before the reads did not change them. A full ``sta::find_delays`` after each estimate did: the sizing session then takes ``sg13g2_buf_4`` there and gives 30, 211, 57 and 26 buffers of the four sizes on c31's database, against 31, 123, 23 and 147. The incremental update that a pin's slew property starts had left part of the clk_est tree at the earlier size. The fault that 3.0's record gives for the session that built the trees, where every buffer took the smallest size, reads like the same one in the other direction. Release 2.0 sized its trees in that session, which fits its few large buffers, but its session was not repeated.

``flow/tree_sizing.tcl`` now follows every estimate in the sizing and the padding rounds with a full delay update. With the smaller sizes the latest branches of each domain set the insertion, so the parent of every leaf driver within 0.10 ns of its domain's latest grows one size, in up to three rounds (t33: 41, 58 and 7 buffers).

Raised gates
------------

The sample FIFO's eight entry gates (2.6% of the edges), the polarity FIFO's sixteen (0.09%) and the configuration gate (0.01%) are no longer copied. Each stays whole at its registers' centroid and drives one buffer above leaf clusters and branch levels of its own, and the gate is fed from one level above that buffer. Trial t32's first padding run showed a fault of that structure: the padding walked up from a leaf driver only through tree buffers, so a raised branch stopped at its gate, and when a raised branch was a domain's latest every other leaf driver counted as early and the top of clk_smp took 13 padding buffers in a row (``clk_smp_tree_level6_0_pad584`` to ``_pad596``). The walk now passes through a raised gate. The buffer under a gate is made directly, since the grouping split one gate's nodes at an SRAM into two buffers and left the second one's input unconnected (``invalid command name "NULL"`` in the padding walk of t32's first attempt).

The polarity FIFO's gates belong to clk_est and were raised only in t33, after t32 had shown clk_est at 2.755 ns insertion at the tree stage, under the 2.80 ns aim.

Read data registers and reset slew
----------------------------------

The controllers stage finds the 32 ``apb_prdata`` pins, takes the strip of 40 um along the east edge from 10 um below the first to 10 um above the last, and moves each bit's register (found through the output buffer at its pin) into the strip beside its pin before the reset and clock trees are built. The stage fails if legalisation leaves one outside. The registers now lie beside their pins, but the clock-to-output target of 2.5 ns is missed (see Open). The read-back's clock-to-output arcs run from 2.708 to 3.186 ns at the slow corner, against 2.845 to 4.017 ns in 3.0. The rest comes from the clock and the hold repair:

.. code-block:: text

    2.371    2.371 ^ apb_prdata[0]_reg/CLK (sg13g2_sdfrbpq_1)     clock network delay (propagated)
    0.372    2.743 v apb_prdata[0]_reg/Q (sg13g2_sdfrbpq_1)
    0.664    3.407 v hold15635/X (sg13g2_dlygate4sd3_1)
    0.159    3.566 v output13660/X (sg13g2_buf_2)

The pclk root switch and multiplexer sit near the middle of the die (x = 958 um in t32), 1.2 mm from the pclk pin and from these registers, so pclk reaches them about 2.4 ns after its pin (2.371 ns at bit 0 in c32). The shift-mode ECO round put a ``sg13g2_dlygate4sd3_1`` on 31 of the 32 bits (c32), against the outputs' minimum delay of 0 ns at the mean scan_clk arrival. In func mode the same bit keeps +0.141 ns of hold at the fast corner without it (t32). In shift mode at the fast corner on c32's final database, scan_clk reaches ``apb_prdata[0]_reg`` at 0.880 ns, 0.139 ns before the mean scan_clk arrival that the outputs' minimum delay refers to (1.019 ns, at ``u_detector.reduction[12]_reg``). With 0.05 ns of uncertainty and the round's 0.05 ns margin, the register's own 0.19 ns to the pin is not enough, so the round adds the delay cell; ``apb_prdata[31]``, the one bit without it, keeps +0.063 ns. A next attempt has to bring the pclk root to the APB edge, so that func insertion falls, and keep these registers at the mean scan_clk arrival in shift, so that no delay cell is needed.

Each reset tree's branch levels are now split at 400 um as well as at eight children, and a level in which no two nodes lie within the span doubles the span instead of adding a buffer per node. In 3.0 ``u_rst_est``'s level-3 buffer drove 1,797 um of net and 495 fF, which no size could bring under the 0.30 ns aim (0.573 ns behind ``sg13g2_buf_16``). In c32 every level of ``u_rst_est`` reads at most 0.293 ns. The deeper trees (``u_rst_est`` has 7 levels and a trunk, against 3 and a trunk) cost recovery slack: +2.595 ns in capture at global route against +4.883 ns, still above the 1.0 ns target. One other trunk, ``u_rst_smp``'s, reads 0.316 ns.

Register clock gating
---------------------

The 24 groups of the candidate table that passed its rule (1,065 registers) have an ``fce_clock_gate`` on their own load condition, with ``scan_en`` on the test enable. Synthesis has 31,395 cells against 33,366, and the multiplexers that fed a flop from its own output fell from 349 to 20. The bench is unchanged and passes (18 of 18 in s32c, refinement pass 2,088 cycles). ``make rtl-compare`` builds release 3.0's RTL from commit 471e943 with its modules renamed, binds it beside the design in the top testbench on the same inputs, and compares every output port at every clock edge. In c32 all 12 bench runs compared 3,584,001 clock edges with 0 mismatches. With one register's load condition changed in the reference copy, the ``apb`` run reports 280 mismatches (``make rtl-compare-demo``).

The sign-off mutant draw changes with the RTL. c32 gives 26 of 30 and 18 of 20 in control, against 19 of 20 in 3.0. The survivors are 1, 10, 17 and 18 of the full draw (3.0's 1, 10, 17 and 19 under new numbers) and 92 (3.0's 91) and 109 of the control draw. Mutant 109 is new: it sets ``take = word_valid`` in the front end, so a word that arrives in a flush cycle is taken. A probe on all 12 bench runs found such words only in the polarity underrun of ``errors`` and in the reset runs, never with ``word_last``, and with the mutated front end the pulse trace of every run is unchanged. Only a last word in the flush cycle shows, and segment control never sends one, because an underrun can only fall on an odd word below 4,067 and a short event never comes with a next word. The front-end unit bench now cuts one segment with a flush that arrives with its last word and one at the system's underrun word. It fails on the mutated RTL and passes on the design (commit 09ecf46, after the release commit). The top bench is locked, so the sign-off draw keeps 109 as a survivor.

Before and after
----------------

Sign-off figures are s32c's and s31c's, at the slow corner unless stated. Power is the workload run at typical, split by ``scripts/power_split.py``.

.. list-table::
   :header-rows: 1

   * - Item
     - 3.0 (c31)
     - 3.1 (c32)
   * - Block power
     - 48.851 mW
     - 40.846 mW
   * - SRAMs / registers
     - 10.302 / 15.992 mW
     - 10.300 / 12.194 mW
   * - Registers gated / ungated
     - 2,828 (5.03 mW) / 2,126 (10.97 mW)
     - 3,893 (6.76 mW) / 1,061 (5.44 mW)
   * - Clock gates and copies
     - 1,480 cells, 4.588 mW
     - 1,176 cells, 4.447 mW
   * - Tree and port buffers / skew padding
     - 11.478 mW / 1.532 mW (423 buffers)
     - 7.600 mW / 1.896 mW (615 buffers)
   * - Other logic
     - 4.908 mW
     - 4.360 mW
   * - Clock network, sign-off
     - 17.65 mW
     - 13.99 mW
   * - Setup / hold, every mode and corner
     - +0.198 / +0.052 ns
     - +0.464 ns (capture) / +0.049 ns (shift, fast)
   * - Skew clk_smp / clk_est, tree stage, global route, final
     - 0.193 / 0.227, 0.215 / 0.277, 0.217 / 0.312 ns
     - 0.195 / 0.190, 0.182 / 0.205, 0.258 / 0.318 ns
   * - Insertion, worst mode (capture), tree stage, global route, final
     - 2.842, 2.973, 2.729 ns
     - 2.778, 2.831, 2.657 ns
   * - Raised gate enables, global route, func / capture
     -
     - +0.931 / +0.885 ns
   * - Reset paths, capture bound, global route / final
     - +4.883 / +5.111 ns
     - +2.595 / +2.915 ns
   * - Reset removal, fast corner, shift / func, final
     - +0.126 / +0.221 ns
     - +0.387 / +0.226 ns
   * - ``u_rst_est`` tree slew, worst level
     - 0.575 ns
     - 0.293 ns
   * - ``apb_prdata`` clock-to-output, read-back
     - 2.845 to 4.017 ns, earliest up to 0.221 ns before the arc
     - 2.708 to 3.186 ns, earliest up to 0.039 ns before the arc
   * - Placed cells / die
     - 43,043 / 3,267,459 um² (2,205.12 x 1,481.76 um)
     - 41,002 / 3,234,513 um² (2,194.08 x 1,474.20 um)
   * - IR drop / clock slew
     - 0.0995% / 135.79 ps
     - 0.0778% / 136.52 ps
   * - Mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20

The outline shrinks with the synthesized cell area, since the floorplan derives it from the utilisation.

Tree buffers above the leaves on the final database, by level and size (``make clock-power``; 2.0 from run c29):

.. list-table::
   :header-rows: 1

   * - Level
     - 2.0 (c29) buf_2 / 4 / 8 / 16
     - 3.0 (c31)
     - 3.1 (c32)
   * - 2
     - 13 / 195 / 45 / 9
     - 11 / 115 / 13 / 120
     - 32 / 69 / 93 / 65
   * - 3
     - 4 / 11 / 18 / 8
     - 8 / 6 / 8 / 20
     - 15 / 9 / 15 / 16
   * - 4
     - 10 / 3 / 0 / 4
     - 11 / 2 / 1 / 4
     - 12 / 0 / 1 / 4
   * - 5 and 6
     - 0 / 0 / 1 / 2
     - 1 / 0 / 1 / 3
     - 1 / 1 / 1 / 5

Level 1 holds the ``sg13g2_buf_4`` leaf buffers: 537, 518 and 704, the last including 440 under the raised gates, which see only their gate's edges. The sizing alone gave 35 ``sg13g2_buf_16`` over all levels in c32; the late-branch rounds grew 106 buffers one size each, which brought level 2 to 65.

Cells by class on the final netlists (``scripts/cell_classes.py``):

.. code-block:: text

    class                            3.0 c31 3.1 c32   change
    2-input multiplexers                 409     131     -278
    antenna diodes                       469     547      +78
    clock gates and copies              1488    1184     -304
    clock tree buffers                   842    1043     +201
    delay cells                          432     567     +135
    flip-flops                          4954    4954       +0
    other buffers and inverters        10168    9169     -999
    other logic                        22614   21446    -1168
    reset tree buffers                   873     973     +100
    skew padding buffers                 423     615     +192
    tie cells                            371     373       +2
    total without fill                 43043   41002

Trial t34: pclk root at the APB edge
------------------------------------

After c32, trial t34 took c32's placed database through the flow again in a checkout of the mainline with one change to the controllers stage (commit after 42077c4): the read data registers are moved first, and the APB root switch and the pclk multiplexer then go, with their private fan-in, to the median of the pclk sinks (2,037.1, 425.1 um), instead of where the placer left them near the die's middle. The shift balance then pads pclk's scan_clk branch up to the other domains' mean (9 rounds). Figures of t34, flow reports only, not signed off:

- ``apb_prdata`` clock-to-output at the slow corner with sign-off's 5% derate: 2.128 to 2.293 ns over the 32 bits on the final database (c32: 3.139 to 3.641 ns on the same measure). pclk reaches ``apb_prdata[0]_reg`` 1.430 ns after its pin, against 2.371 ns.
- No delay cell on any bit: at global route the shift-mode output hold reads +0.179 ns worst at the fast corner without one.
- Insertion at most 2.762 ns at the tree stage and 2.826 ns at global route (shift 2.711 and 2.779 ns); skew at most 0.199 ns at global route.

The views were not written or read back for t34, and no sign-off run was made on it. Release 3.1 stays the c32 layout of 50cbdf7; the change needs a clean ``make signoff``.

Open
----

- ``apb_prdata`` clock-to-output: 2.708 to 3.186 ns against 2.5 ns in c32, and each bit's earliest output 0.021 to 0.039 ns before its arc, against the read-back tolerance of 0.020 ns. The second attempt, trial t34 (pclk root at the APB edge), reads 2.128 to 2.293 ns with derates on its final database, but has no sign-off run yet.
- Control mutants 18 of 20 against 3.0's 19 of 20: survivor 109 is caught by the front-end unit bench but changes no port of the locked top bench.
- clk_est skew grew by 0.113 ns from global route to the final database (0.205 to 0.318 ns), past the 0.08 ns drift that the specification's skew budget allows for; clk_smp grew by 0.076 ns. The final latest sink is segment store 3's SRAM clock pin (``u_seg_ram3.u_sram/A_CLK``), the earliest a new gated capture register of side store 3 (``u_side_ram3.rdata[15]_reg``). The skew limit of 0.6 ns holds. The drift is not a check of ``make clocks``.
- ``u_rst_smp``'s trunk reads 0.316 ns against the 0.30 ns aim (not a target of this release).
- The group with the largest saving that was left ungated is the detector's threshold product (g33), whose slack figure includes a data path. Its enable alone was not timed.
- The raised branches' leaf buffers are counted at level 1 with the others; the clock power estimate takes their activity from the gate activity run.

What was run: the three builds above, a power-only sign-off run on t32, the sizing session repeated by hand on c31's database with and without the full delay update, and the front-end probe runs described above. Not run: a second clean build, any chip-level timing, any attempt on the pclk root placement.
