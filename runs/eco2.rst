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
