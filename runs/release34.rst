Release 3.4: antenna diodes at the SRAMs (runs c48, c50 and c51)
================================================================

Release 3.4 has the RTL, constraints and limits of release 3.3. Its layout was built afresh with an antenna diode beside every SRAM input pin and every gate that an SRAM output drives, and two new own checks judge the result on the final database and on the GDS.

Cause
-----

The kit's antenna rules (Ant.b) limit the cumulative metal area joined to a gate to 200 times the gate area until a protecting diffusion joins it. The router's ``check_antennas`` reads the SRAMs through their abstracts, the sign-off command's antenna check passed release 3.3 (s44c), and the kit's own ``antenna.drc`` counts any diffusion on a net as protection on every layer, although a driver or diode protects a gate only from the layer that joins it. Run on the GDS with the SRAMs' own metal and gates, and with each diffusion counted from the layer that joins it, the rule fails on release 3.3's layout.

Run c48 is ``make gds`` on a fresh build folder in a checkout of ca13326 at THREADS=8. The commits after c8bfc3a change documents only, so c48 rebuilds release 3.3's layout; its final timing summary gives the same worst setup slack as c44's sign-off, +0.289 ns on clk_est. ``scripts/antenna_gds.sh`` on c48's GDS (4 threads, 542 s) reported, with each gate's two polygons on one line here:

::

    FAIL 231.1 on Metal4 against 200: gates at (302.200, 1095.747 and 1097.560) in u_side_ram0.u_sram
    FAIL 230.0 on Metal4 against 200: gates at (407.420, 1311.140 and 1312.952) in u_seg_ram0.u_sram
    STANDS 218.6 on Metal4 against 200: gates at (384.470, 1311.140 and 1312.952) in u_seg_ram0.u_sram
    STANDS 200.9 on Metal4 against 200: gates at (1790.440, 1298.787 and 1300.600) in u_seg_ram1.u_sram
    STANDS 200.3 on Metal4 against 200: gates at (1521.695, 1112.380 and 1114.180) in _43737_ (sg13g2_o21ai_1)
    STANDS 200.2 on Metal4 against 200: gates at (691.970, 1101.050 and 1102.600) in _43552_ (sg13g2_a21oi_1)
    antenna on the GDS: 12 gates at or over the metal limit 200 (worst 231.1), 8 standing up to 220, 4 failing,
        0 items of other rules, 0 unread items

The report names each gate's cell and place, not its pin or net. The two failing gates lie inside ``u_side_ram0`` and ``u_seg_ram0`` under their address pins: the nearest are ``A_ADDR[0]`` of ``u_side_ram0`` (net15854, 2.45 um off in x) and ``A_ADDR[3]`` to ``A_ADDR[5]`` of ``u_seg_ram0`` (net15848, net15851 and net15849, within 1.5 um in x). Each of those nets is driven by an ``sg13g2_buf_8`` repeater 600 to 650 um away (Manhattan). In c48 net15854 and net15851 have no antenna diode, while the router's antenna repair put 4 on net15848 and 6 on net15849. The two standard-cell gates are inputs on register outputs (``u_side_ram3.rdata[2]`` into ``_43737_/A2`` and ``u_side_ram1.rdata[30]`` into ``_43552_/A2``). ``check_antennas -net`` on c48's final database reads a cumulative Metal4 ratio of 199.67 against 200 on each. The cell abstracts give each input a gate area but no metal area, and the GDS check counts the cells' own Metal1 as well.

Fix
---

``flow/diodes.tcl`` places an ``sg13g2_antennanp`` on its net beside each SRAM input pin (2,624 in all, tied pins among them) and beside each gate that an SRAM output drives (456):

- It runs before global routing, so that the router joins each diode near its pin, and again after the global-route repairs and in each ECO round, where a repair may put a new cell on such a net (an SRAM hold cell moves the SRAM pin onto a new net, and an output buffer becomes a gate that the SRAM drives).
- A diode goes on the free site nearest its pin, at most 30 um away, from a site map of the rows, the cells and the placement blockages, so that it is legal where it is put. At the first placement, pins of one net share a diode only when it lies within 10 um; later, a pin keeps any diode within 30 um.
- Where no site within 30 um is free, as along ``u_side_ram1``'s data pins, whose rows the read data registers and SRAM hold cells fill, the diode takes the nearest site within 30 um that only movable cells hold (not antenna diodes, fixed cells or the clock network's cells). It is locked there for one legalisation, which moves those cells aside.

Run c50 (``make signoff`` on a clean checkout of 0670a38, the first form) had only the free sites. Its first placement found none within 30 um for 16 pins, the legaliser put those diodes up to 58 um away, and 18 pins ended without a diode within 30 um at global route. c50 was stopped there, and commit 29a7537 added the pushed placement.

Checks
------

- ``make sram-diodes`` (``scripts/check_macro_diodes.tcl``, in ``make signoff``): every SRAM input and every gate that an SRAM output drives has a diode on its net within 30 um in the final database. It failed on c48's final database (3,045 of 3,080 pins without one; 35 had a diode from the router's own antenna repair), and ``make sram-diodes-demo``, in ``make test``, passes only when it fails on the placed database.
- ``make antenna-gds`` (``scripts/antenna_gds.sh`` and ``antenna_report.py``, beside the recorded run in ``make signoff``): the deck above on the final GDS. The script makes the deck's run-time copy from the kit's ``antenna.drc`` by three edits, checks that each took, and fails on a deck that ends early, a report without the rules' categories or an item it cannot read. A metal ratio over 200 and up to 220 stands and is listed; one above 220, or an item of any other antenna rule (poly, contact, via, diode size), fails. It failed on c48's GDS (above), and ``make antenna-gds-demo``, in ``make test``, passes only when it fails on a drawn ``sg13g2_inv_1`` whose input carries a ratio of 249.

Release run c51
---------------

c51 ran ``make signoff`` on a clean checkout of 29a7537 beside the lock, with empty build and home folders and THREADS=8. Its recorded run s51c ended ``SIGNOFF PASS`` (29 passed). CI run ci52 (``.ci/run`` on a clean clone of 29a7537 with an empty HOME) shared the machine for part of it and exited 0 after 25 minutes, both antenna demos failing their checks as they must.

Diodes, from the flow logs and ``make sram-diodes``:

::

    macro diodes grt: 2677 added (18 on sites that movable cells held, 0 with no site within 30.0 um, left to legalisation), 403 pins with a diode within 10.0 um
    macro diodes grt_repair: 27 added (5 on sites that movable cells held, 0 with no site within 30.0 um, left to legalisation), 3053 pins with a diode within 30.0 um
    macro diodes 5_4_eco_func: 21 added (2 on sites that movable cells held, 0 with no site within 30.0 um, left to legalisation), 3059 pins with a diode within 30.0 um
    macro diodes 5_5_eco_shift: 1 added (0 on sites that movable cells held, 0 with no site within 30.0 um, left to legalisation), 3079 pins with a diode within 30.0 um
    macro diodes 5_6_eco_capture: 0 added (0 on sites that movable cells held, 0 with no site within 30.0 um, left to legalisation), 3080 pins with a diode within 30.0 um
    macro diodes 5_7_eco_last: 0 added (0 on sites that movable cells held, 0 with no site within 30.0 um, left to legalisation), 3080 pins with a diode within 30.0 um
    sram diodes: 3080 pins judged (2624 SRAM inputs, 456 gates on SRAM outputs), 0 without a diode within 30.0 um, 1542 with one within 10.0 um, farthest 29.80 um; 2726 macro_diode cells

The GDS antenna check on c51's GDS (4 threads, 664 s):

::

    STANDS 201.7 on Metal5 against 200: gate at (1314.725, 783.310) in u_rst_est.u_bypass.u_gate (sg13g2_a22oi_1)
    STANDS 201.7 on Metal5 against 200: gate at (1313.370, 785.200) in u_rst_est.u_bypass.u_gate (sg13g2_a22oi_1)
    antenna on the GDS: 2 gates at or over the metal limit 200 (worst 201.7), 2 standing up to 220, 0 failing,
        0 items of other rules, 0 unread items
    ANTENNA PASS

No SRAM gate reaches 200. One standard-cell gate, in ``rst_est_n``'s bypass gate ``u_rst_est.u_bypass.u_gate``, reads 201.7 and stands. Of that cell's input nets, ``check_antennas -net`` on c51's final database reads the highest cumulative ratio on ``u_rst_est.stage2`` (pin B2), 188.52 at Metal5, and at most 45.10 on the others, so the gate is most likely B2's; the report gives no net. The rule's limit of 200 is not met on that gate.

The clock stages (``make clocks``):

::

    mode     domain    tree skew  tree ins  grt ins  grt skew  final skew   drift  result
    func     clk_smp       0.192     2.085    2.156     0.191       0.242  +0.051  PASS
    func     clk_est       0.191     2.347    2.409     0.201       0.231  +0.030  PASS
    capture  clk_est       0.191     2.790    2.884     0.201       0.231  +0.030  PASS

The diodes added 2,726 cells and 14,838 um² (5.44 um² each) of the 14,908 um² by which the cell area grew from c44 (661,723 to 676,631 um²). At global route, clk_est's setup read -0.011 ns on one endpoint (c48: +0.069 ns), which the ECO rounds' sizing mended; the final worst setup is +0.435 ns (capture, ``sts_valid`` to ``sts_ready_reg``) against c44's +0.289 ns, and the worst hold +0.035 ns (shift, fast, ``scan_in[2]`` to ``u_seg_ram1.rdata[0]_reg/SCD``) against +0.042 ns.

Not checked or open
-------------------

- One standard-cell gate stands at 201.7 on the GDS, over the rule's 200 and within the 220 that the check lets stand. The router's repair acts only on nets over the limit as its check reads them, and that check reads less than the GDS check: 188.52 against 201.7 on the likely net in c51, 199.67 against 200.2 and 200.3 on c48's two standard-cell gates. The cause of the difference was not traced; the cell abstracts give no metal area for the inputs' own Metal1, which the GDS check counts. No repair margin has been tried.
- The GDS check names the gate's cell and place, not its pin or net. The SRAM pins above are the nearest to the failing gates, not a traced connection.
- A tied SRAM input shares its tie cell's net with up to seven others, and its diode may be shared with those within 10 um. The tie cell's own output diffusion also joins the net on Metal1.
- ``make sram-diodes`` judges the distance to a diode, not the route between them; the GDS check judges the result.
