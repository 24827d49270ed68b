Release 1.1: root switch ECO
============================

This record describes the tree of commit ba51626. Release 2.0 merged the RTL and test patches into rtl/ and tb/ and removed the ECO tree from the mainline; the files named below are at that commit.

Release 1.1 adds a break-before-make switch at each of the three clock roots (specification, "Root switches") as a functional ECO on release 1.0's routed final database. The frozen RTL and the 1.0 flow are unchanged, so ``make gds`` still rebuilds 1.0 exactly. The RTL change is ``eco/rtl.patch``, and the test changes are ``eco/tb.patch``. make applies both to a copy of the tree under build/eco/tree and synthesizes the patched RTL there with the 1.0 synthesis script, for equivalence. The ECO scripts (``eco/eco_*.tcl``) start from ``build/flow/6_final.odb`` and save a database after each step.

ECO steps
---------

#. Insert (``eco_insert.tcl``). Per root: four ``sg13g2_dfrbpq_1`` flops (``func_off_stage1/2``, ``test_on_stage1/2``), two ``sg13g2_slgcp_1`` gates, two ``sg13g2_or2_1``, one ``sg13g2_inv_1`` and one ``sg13g2_tielo``. The root multiplexer of 1.0 keeps its place and becomes the combiner, with its inputs moved to the two gated clocks and its select from ``scan_mode`` to ``test_on``. The cells are placed on free sites beside their multiplexer. Fillers under them are removed and the gaps filled again. Every 1.0 instance is held in place.
#. Repair (``eco_repair.tcl``), once per mode under the 1.1 constraints. It inserts beside the new nets the cells that they need and never resizes or moves a cell of 1.0. It added a buffer between the ``pclk`` port and the APB switch, because a port must meet a buffer before any register, and six hold delay cells, two of them for real misses at ``test_on_stage1_reg/D`` of controllers A and B (-0.111 and -0.108 ns on placement estimates) and four that lift slacks of 0.078 to 0.098 ns to the flow's 0.1 ns margin.
#. Route (``eco_route.tcl``). The incremental global router routes only nets created while it runs, so each touched net is rebuilt under its own name once the router has started. 47 nets are routed again: the 37 new ones and the 10 nets of 1.0 that gained or lost a pin (the three functional clock nets, ``pclk``, the delayed scan_clk, the two mode clocks, ``scan_mode`` and two reset nets). The detailed router ends with 0 markers and the antenna check with 0 violations.
#. Final (``eco_final.tcl``). Extraction, the final database, DEF, netlist and SPEF, and the GDS through the 1.0 stream script.

Constraints
-----------

``constraints/eco1/`` holds one file per mode that sets case analysis on the three multiplexers' select pins (0 in func, 1 in shift and capture) and then reads the 1.0 mode file. The select is static in each mode, so exactly one clock reaches each root, while the switch flops and gates stay timed: the gates' enable checks are reported in every mode. The first stages of the APB switch's pairs are bounded at 8 ns as crossings in every mode, and those of the controllers' pairs in shift mode, where their two sides run on different clocks. In func and capture mode both sides of a controller run on its functional clock and are timed as they are. The clock report takes the same case analysis (``CLOCK_SELECT_PINS``).

Results
-------

The figures below come from run c26: ``make signoff`` on a clean checkout of commit 0c51bba beside the lock, whose build folder started as a copy of r25c's (1.0's layout was taken from that clean run, not rebuilt). The ECO build is e26c, the sign-off of the 1.1 configuration s26e, its release run s26r.

The tool's lines of s26e (``signoff run signoff/fornacite_ce_eco1.toml --record``), in the order they ended:

.. code-block:: text

    PASS  lock, design 14 of 14, size, structure, placement, antenna, bench 18 of 18, grid, equiv 6 of 6,
          crossings 14 of 14, parasitics, electrical 28 of 28, corners 15 of 15, slack 60 of 60, frozen 5 of 5,
          coverage, macros, exceptions, clocks 27 of 27, constrained, sdc 35 of 35, routing, power, lvs, rtl,
          ir, gatesim 24 of 24, drc 3 of 3, goals 6 of 6
    OPEN  mutants      1 of 2 items passed, 1141 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fornacite_ce_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The release run s26r ran beside s26e and ended ``SIGNOFF FAIL fornacite_ce_eco1 (not signed off): 29 passed; failed: mutants, record``. Mutants fails there because the release bars hold no pending row open. Record failed with ``1 figures are not in runs/signoff.csv (--record writes them): synth_cells``, because s26e had not yet written its figures. The release run was not repeated after s26e, so the record check at the release bars has not passed for 1.1. The first attempt at the 1.1 sign-off inside ``make signoff`` failed every check that reads the patched RTL (``fail files: 28 named files do not exist: build/eco/tree/rtl/...``), since make did not build the patched copy first. Commit 80c5898 adds the dependency.

The own checks of the ECO in run c26 all passed: the controllers' testbench (22 of 22 runs), the scan shift check through all 8 chains with 0 errors, the four-state reset check with clk_smp running and stopped, the clock report (six rows, below), the switch timing reports, and the views with their read-back (keep-out open on Metal1 to Metal3 down to the south edge).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (s25c, r25c)
     - 1.1 (s26e, e26c)
   * - Setup, slow corner
     - +0.438 ns (func and capture); +0.364 ns recovery bound of ``rst_est_n``, capture
     - +0.438 ns (func, clk_est); +0.308 ns recovery bound of ``rst_est_n``, capture
   * - Hold, fast corner
     - +0.054 ns
     - +0.054 ns; switch endpoints at least +0.097 ns
   * - Skew clk_smp / clk_est (``make clocks``, ``make eco-clocks``)
     - 0.289 / 0.394 ns
     - 0.289 / 0.394 ns
   * - Insertion, worst mode
     - 2.341 ns
     - 2.626 ns (+0.285), allowance 0.45 ns
   * - Clock slew at typical
     - 106 ps
     - 108 ps
   * - Placed cells
     - 42,835
     - 42,872 (37 added, 0 moved, 0 removed, 0 resized)
   * - Cell area
     - 694,462 um²
     - 695,440 um²
   * - Power at typical (clock network)
     - 58.46 mW (27.31)
     - 58.49 mW (27.27)

The frozen check compares the ECO's final database with 1.0's: ports, pins, pin order, outline and placement keep 0 changes. Its figures are 37 cells added, 0 removed, 0 resized and 0 moved, and 71 nets whose wires changed: the 47 that the route step rebuilt and 24 nearby 1.0 nets whose wires the detailed router adjusted around them. The fillers that the new cells replaced (103, with 40 new ones in the gaps) do not count as cells. The goals of the configuration bound the moved, removed and resized cells at 0 and the added cells at 60 (30 for the switches, as many again for their repairs), and record the rerouted nets.

Capture-mode recovery from ``rst_est_n`` lost 0.056 ns (to ``u_seg_ram1.rdata[42]_reg``). Controller B's reset OR taps the buffered ``rst_est_n`` net, which raised that net's load from 0.244 to 0.294 pF. The path keeps +0.308 ns against its 8 ns bound.

Findings along the way
----------------------

- Sign-off's electrical and clocks checks first failed with the APB switch's flops and gate on the ``pclk`` port net (``port_buffers: 1 ports meet logic with no buffer or pad between: pclk`` and ``pclk: drives 2 registers with no tree between``). The repair step now puts a buffer between the port and the switch.
- The first crossing entry named the pairs of all three switches and failed (``matches no crossing``). The controllers' pairs share one clock in func and capture mode, shift mode is not searched, and the path back into a functional pair is constant in the searched modes, so only the APB switch's functional off state crosses. The entry now names it alone, and crossings pass 14 of 14.
- The sdc check failed on ``uncertainty/func: scan_clk``, because scan_clk now reaches the APB switch's test pair in func mode, where the locked limits state no scan_clk. The 1.1 configuration states scan_clk in func mode with the period and uncertainty that the specification gives it in test. sdc then passes 35 of 35.
- The incremental global router routes only nets created while it runs. A first attempt rerouted none of the touched nets, so the route step rebuilds each touched net under its own name once the router has started.

Not checked
-----------

- The GDS of two ECO runs differed in bytes while the DEF and netlist were equal. The cause was not looked into. DRC and LVS ran on the GDS of s26e.
- The antenna repair branch of the route step never ran, since no violation came up, and the insert step's guards (names already present, a select not on ``scan_mode``) were not seen to fail.
- Equivalence and the RTL comparison hold scan_en and scan_mode at 0, so the switch's test side rests on the controllers' testbench, the top testbench's capture case, and the scan shift check.
- No chip-level run used the new abstract.
