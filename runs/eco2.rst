Release 2.1: record and read-data fixes as a functional ECO
===========================================================

Release 2.1 changes the sequencer so that no record is lost through repeated ``rst_smp_n``, and drives
``apb_prdata`` from one register per bit. Both changes are carried as patches (``eco/rtl.patch``,
``eco/tb.patch``) applied to a copy under build/eco/tree, and the layout change is an ECO on release 2.0's final
database (``eco/``, ``make eco-gds``). The specification gives the rules (Resets, Records across resets; Root
switches, Test exit with a reset held), the interface note the ports' view, and the bench cases are in the run
record "Release 2.1: testbench cases for the record and read-data fixes".

Run c30 is ``make signoff`` on a clean checkout of commit d91ea5b placed beside the lock, with empty build and
home folders and THREADS=8. It rebuilt 2.0 from synthesis to GDS, signed it off (s30c with ``--record``, release
run s30r), built the ECO on 2.0's final database and signed it off (e30c with ``--record``, release run e30r),
each beside its own checks. Every figure below comes from c30 unless a row says otherwise; the 2.0 column is c29.

.. image:: eco2_changes.png
   :width: 100%

The picture (``make eco-picture``, from c30's final DEFs) shows the region of the changes: CIR store B bottom left,
the APB port at the east edge on the right, the sequencer at the top; cells added blue, cells of 2.0 removed red,
the new nets' wires by layer.

The patch
---------

.. list-table::
   :header-rows: 1

   * - Part
     - 2.0
     - 2.1
   * - Waiting segment starts
     - one pending start; a new start overwrote an aborted one
     - the oldest start and up to three behind it (``starts_behind``, 2 bits, and ``newest_aborted``); a start at
       the limit replaces the newest aborted one and flips the drop toggle, so OVERRUN counts it
   * - ``apb_prdata``
     - ``cir_select ? cir_data : read_data``: CIR store B's capture register (beside the macro) or the read data
       register (beside the port)
     - the read data register alone; it takes CIR store B's output at the edge where the capture register
       loaded, the register word at a register read's setup phase, 0 otherwise. Bits 16 to 31, constant 0 in 2.0's
       register, get flops of their own.

The sequencer's changed next-state logic (``eco/patch.sv``) is written against 2.0's registers, mapped on its
own by Yosys with the kit's slow library (``eco/patch_synth.tcl``, 35 cells), and copied into the database by
the insertion stage (``eco/eco_insert.tcl``). The read data multiplexers, AND gates, flops and buffers are placed
by the same stage. Equivalence and the RTL comparison of the inserted netlist with the patched RTL passed before
routing.

ECO stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - 1_insert
     - new cells on free sites beside their loads (fillers under them removed), the removed registers' chain
       successors joined to their predecessors, the new flops joined after a neighbour in their domain's chain, each
       on the lightest clock leaf beside that neighbour, dead logic removed round by round
   * - 2_route
     - the touched nets rebuilt under their own names inside an incremental global route, then detailed route
   * - 3 to 6
     - release 2.0's four repair rounds (``flow/eco.tcl``: func, shift, capture, func) on extracted parasitics,
       each with its own detailed route and antenna repair
   * - eco_final
     - final database, DEF and netlist, comparison with 2.0's final database, chain report traced from the
       database, extraction and timing

Two faults of the flow's own scripts showed on the way. The router's antenna repair names its diodes by their
count, so removing a 2.0 diode made it reuse a name and crash (signal 11 in ``RepairAntennas::setDiodeLoc``);
the insertion stage now keeps every 2.0 diode in place and moves the one on a removed net to the new net of
the same bit. The floorplan check called a method that ``dbWire`` lacks and had only ever seen placed
databases; it now reads routed wires with the wire decoder, and on the ECO's final database with the top
signal layer set to Metal4 it fails as it should (22,662 Metal5 segments).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (c29, s29c)
     - 2.1 (c30, e30c)
   * - Cells added by the ECO
     -
     - 130 in the stage report (126 by sign-off's count): 35 sequencer gates, 19 flops, 16 multiplexers, 16 AND
       gates, 32 buffers at CIR store B's output, 4 select buffers, 4 reset buffers from the fanout repair,
       4 antenna diodes
   * - 2.0 cells moved / resized / removed
     -
     - 0 / 0 / 198 (the list in signoff/fornacite_ce_eco2.toml, [frozen])
   * - Nets rerouted
     -
     - 468 (sign-off's count); the stage report lists 112 nets of 2.0 on new or changed cells and 32 others whose
       wires the detailed router changed
   * - Placed cells (fill left out)
     - 42,657
     - 42,589
   * - Setup, slow corner, func / shift / capture
     - +0.452 / +6.660 / +0.246 ns
     - +0.452 / +6.660 / +0.246 ns
   * - Hold, fast corner, func / shift / capture
     - +0.053 / +0.053 / +0.047 ns
     - +0.052 / +0.052 / +0.049 ns
   * - Skew, clk_smp / clk_est
     - 0.203 / 0.223 ns
     - 0.203 / 0.223 ns
   * - Insertion, at most
     - 2.518 ns
     - 2.518 ns
   * - ``apb_prdata`` clock-to-output, slow corner, earliest / latest
     - 2.062 / 5.358 ns (2.90 ns apart, two registers)
     - 2.009 / 2.377 ns over the 32 bits; for each bit the earliest lies within 1 ps of the model's arc
   * - ``apb_prdata`` earliest / latest, typical and fast
     - 1.270 / 3.109 and 0.827 / 1.859 ns
     - 1.241 / 1.450 and 0.810 / 0.935 ns
   * - CIR store B read setup slack
     - +14.013 ns into the capture register
     - +13.709 ns into the read data register
   * - Block power / clock network, workload at typical
     - 46.66 / 15.47 mW
     - 46.61 / 15.43 mW
   * - Scan chains
     - 670, 670, 664, 669, 717, 717, 726, 115 flops
     - 670, 670, 664, 672, 717, 717, 726, 98 flops (chain 3 gains the three sequencer flops; chain 7 loses 33 and
       gains 16)

Sign-off in c30
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
   * - s30c
     - ``signoff/fornacite_ce.toml --record`` (2.0)
     - ``SIGNOFF OPEN``: 28 passed, mutants open (25 of 30), as in c29
   * - s30r
     - ``signoff/fornacite_ce.toml --release`` (2.0)
     - ``SIGNOFF FAIL`` on mutants alone, 29 passed
   * - e30c
     - ``signoff/fornacite_ce_eco2.toml --record`` (2.1)
     - ``SIGNOFF PASS``: 30 passed; rebuilt, levels, faults and record not applicable
   * - e30r
     - ``signoff/fornacite_ce_eco2.toml --release`` (2.1), after e30c had ended
     - ``SIGNOFF PASS``: 31 passed, the record among them; rebuilt, levels and faults not applicable

The check lines are in runs/c30_signoff.txt. CI (``.ci/run``, which runs ``make test`` with the ECO's unit benches and
top bench) passed on a clean clone of e53dcee with an empty home folder in 16 minutes; the commits after it change
documents only. Every own check of both configurations passed in c30, and
``make signoff`` exited 1 only because s30r failed on mutants. The run took 111 minutes at 8 threads.

The ECO's mutants come from the patched RTL. The 2.1 bench catches 26 of 30 (bar 26) and 19 of 20 in control.
Survivor 32 of 2.0, the squarer's partial product at a folded Q magnitude of 16,384, is caught. Survivors 1, 10,
17, 19 and control 91 remain, with the causes that signoff/pending gives for 2.0: the first-word mark check is
redundant (1), bank 2's capture register is reloaded before use (17), the first-pass write enable and the aligner's
output valid are cleared on the first clk_smp edge while the reset synchronizer still holds their readers (19, 91),
and a polarity word popped one cycle early at a short end moves ``sts_ready`` by a cycle that the interface leaves
free (10). No port-visible test is known for them.

New cases on 2.0's RTL
----------------------

The waiting-start cases fail on 2.0's RTL (41 errors in ``reset_smp``, first
``segment 162 (error) record word 0 is 950100c1, expected 95000010`` and ``record of segment 163 never arrives``).
The sweeps, the cases with no segment between the resets and the back-to-back reads pass on 2.0's RTL, since
2.0 already behaves so; each was seen to fail on a broken copy of the 2.1 RTL instead. The run record "Release
2.1: testbench cases for the record and read-data fixes" has the commands and lines.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Scan shift on the ECO's netlist (``make eco-check-scan-shift``)
     - 2.0's chain report in place of the ECO's
     - ``the chain trace found faults``: ``chain 3: traced 672 flops ... reported 669``, ``chain 7: traced 98
       flops ... reported 115``
   * - Floorplan check, routed wires (``scripts/check_floorplan.tcl``)
     - the ECO's final database with the top signal layer set to Metal4 in a scratch copy of the script
     - ``FAIL signal_layers: 0 ports and 22662 signal shapes outside Metal2, Metal3, Metal4``
   * - Insertion stage, nets without a driver
     - the first version, which removed the 2.0 diode ``ANTENNA_11`` with its net's driver but not the diode
     - ``FAIL: 1 nets without a driver: {u_cir_ram_b.read_data\[18\] (ANTENNA_11/A)}``
   * - Frozen exceptions (``eco/frozen_except.py``)
     - the insertion report cut after 2,000 bytes
     - exits 1: ``0 removed cells read, the report gives None``

Test exit with a reset held, netlist check
------------------------------------------

``scripts/check_exit_hold.py`` reads a final netlist and traces the clock pin of every flop, gate latch (``sg13g2_slgcp_1``) and SRAM port back to the three root multiplexers. It then evaluates the netlist with 0, 1 and unknown values. One reset pin is held low, ``scan_mode`` is set to 0, to 1 and to unknown (the falling edge), and every other input, ``scan_en`` included, is unknown. A flop whose RESET_B evaluates to 0 is taken as holding Q at 0, and the evaluation is repeated until no more flops are held. At ``scan_mode`` 0 and 1 the check fails if any flop on the root has RESET_B not held low, any gate latch has GATE not held at 0, or any SRAM port has its enable not held low (MEN, or BIST_MEN while BIST_EN is high). The read port of CIR store B follows ``apb_psel`` during ``presetn``, so it is evaluated with ``apb_psel`` at 0 and reported that way. The falling edge is reported but does not fail the check. A parse error, a missing root multiplexer or input port, a cell type without a model, a root with no flops, an SRAM port clocked from outside the roots and a combinational loop all fail the check.

The check was run as follows::

   make check-exit-hold GATE_NETLIST=/var/cache/fornacite_ce/c30_build/flow/fornacite_ce_final.v
   python3 scripts/check_exit_hold.py /var/cache/fornacite_ce/c30_build/eco/flow/fornacite_ce_eco_final.v

``make eco-check-exit-hold`` runs the same script on the ECO's final netlist in the build tree, which has the same checksum as the c30 ECO netlist. That target was only listed with ``make -n``, which printed the single script command. Both netlists passed (``EXIT HOLD PASS``, exit status 0, about 4 s each).

.. list-table:: Sinks held with the domain's reset pin low, release 2.0 (c30) and release 2.1 (c30 ECO)
   :header-rows: 1

   * - Root (pin)
     - ``scan_mode``
     - Flops 2.0
     - Flops 2.1
     - Gate latches 2.0 / 2.1
     - SRAM ports 2.0 / 2.1
   * - clk_smp (``rst_smp_n``)
     - 0 and 1
     - 2160/2160
     - 2160/2160
     - 929/929
     - 1/1
   * - clk_smp (``rst_smp_n``)
     - falling
     - 2160/2160
     - 2160/2160
     - 929/929
     - 1/1
   * - clk_est (``rst_est_n``)
     - 0 and 1
     - 2673/2673
     - 2676/2676
     - 553/553
     - 10/10
   * - clk_est (``rst_est_n``)
     - falling
     - 474/2673
     - 474/2676
     - 205/553
     - 0/10
   * - pclk (``presetn``)
     - 0 and 1
     - 115/115
     - 98/98
     - 0/0
     - 1/1 (``apb_psel`` 0)
   * - pclk (``presetn``)
     - falling
     - 115/115
     - 98/98
     - 0/0
     - 1/1 (``apb_psel`` 0)

Every unknown on the falling edge comes from one net. The tool printed this for 2.0::

   edge hazard clk_est: est_rst_n is not held while scan_mode falls (2199 flops)
   edge hazard clk_est: 348 gate enables and 10 SRAM enables not held while scan_mode falls

For 2.1 the same lines list 2202 flops. This is the static hazard of ``u_rst_est``'s bypass multiplexer, described in the specification section on test exit with a reset held. The ECO leaves it as it is. The sinks outside the roots are the same in both releases and are not checked: 20 flops and 8 gate latches on the raw functional clocks, on scan_clk and on the mode multiplexers.

A failing case was made from a copy of the 2.0 netlist in which the RESET_B of ``u_sample_domain.u_first_pass.cir_write_reg`` was moved to a tie-high net (``net1636``). On that copy the check exited with status 1::

   clk_smp  rst_smp_n  0            2159/2160      929/929        0/1
   FAIL clk_smp scan_mode 0: flop u_sample_domain.u_first_pass.cir_write_reg RESET_B not held low
   FAIL clk_smp scan_mode 0: SRAM u_cir_ram_a.u_sram port A MEN not held low
   FAIL clk_smp scan_mode 1: flop u_sample_domain.u_first_pass.cir_write_reg RESET_B not held low
   FAIL clk_smp scan_mode 1: SRAM u_cir_ram_a.u_sram port A MEN not held low
   4 failures
   EXIT HOLD FAIL

Several other inputs made the check fail before evaluation, each with exit status 1 and ``EXIT HOLD FAIL``: a missing file, an empty file, a netlist cut mid-instance, a netlist cut after a complete statement (no ``endmodule``), a renamed cell type (``cell types without a model``) and a renamed root multiplexer.

Neither target is in the list of the sign-off's own checks. The evaluation is zero-delay, so it shows where a reset is not held but not how wide a hazard pulse is. The pulse on ``est_rst_n`` is judged by its fan-out in the specification, not by this check.
