Hand-off views
==============

``make views`` wrote the hand-off views from the final database of layout run r24c (sign-off run s24c), at 4 threads, on the flow files of commit f767987 with the views script and read-back described here. No flow stage was rebuilt. The target ends with ``make check-views``, which reads every view back with the tool that would use it, and it passed.

Cause and fix
-------------

The earlier views built their timing models and mode SDC on an extraction that the timer never read, so clock-to-output missed the wire delay of the clock tree and the output nets. The fix in commit bb1d432 read the SPEF back, but each corner and mode session still extracted the database again and wrote its SPEF into the flow's folder, and nothing checked the views.

Now one session extracts the final database and writes the SPEF beside the views, at nominal and with sign-off's scaling of wire capacitance (1.12 slow, 0.88 fast). Each corner session reads the func constraints without the input driving cell, then the corner's SPEF, and removes the derates before it writes the model, because the model's user applies their own on-chip variation. Each mode session reads the scaled SPEF and then the mode's constraints and writes the SDC.

The read-back is ``scripts/check_views.sh``:

- The abstract is loaded in OpenROAD. Its outline must equal the final database's die, every netlist port must have a pin on its group's edge and layer (Metal3 on west and east, Metal2 on north), VDD and VSS must be on TopMetal1, and nothing may be on TopMetal2.
- The GDS is loaded in KLayout. It must have one top cell, a boundary equal to the abstract's outline, a label over a pin shape on the abstract's layer for every pin, the keep-out free of devices and of Metal1 to Metal3, nothing on TopMetal2, and the SRAMs placed as in the netlist and the plan (4, 4 and 2).
- Each corner's flat timing is loaded in OpenSTA. This is the final netlist, the kit's cell and SRAM Liberty, the corner's SPEF and the func constraints. Every loaded driver must be annotated. Each port is then timed from its clock's edge at the block pin, with no external delay, uncertainty or derate.
- Each model is linked in OpenSTA into a wrapper that connects every netlist port by name, and the same ports are timed the same way. Clock-to-output (late), setup and hold must agree within 20 ps. The early clock-to-output is listed but not held, because a model has one arc per output.
- Each mode's SDC is read alone against the final netlist. Nothing may be left unmatched, the four clocks and the mode's case analysis must be there, and ``check_setup`` must be clean.

In every step, a message with "not found", "unmatched", "no valid" or "matches nothing" fails the step. So does a crash or a step that passes nothing.

Results
-------

Lines from the read-back on r24c (the repeated "nothing left unmatched" lines of each session are left out):

.. code-block:: text

   VIEWS PASS abstract: outline 2204.64 x 1481.76 um equals the final database's die (aspect 1.488)
   VIEWS PASS abstract: supply pin VSS (GROUND) on TopMetal1, 29 straps
   VIEWS PASS abstract: supply pin VDD (POWER) on TopMetal1, 29 straps
   VIEWS PASS abstract: 196 signal pins match the netlist's ports, each on its group's edge and layer (west 37, north 41, east 118)
   VIEWS PASS abstract: obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, none on TopMetal2
   VIEWS PASS gds: one top cell, fornacite_ce, 350 cells in all
   VIEWS PASS gds: boundary 2204.64 x 1481.76 um equals the abstract's outline and holds the whole layout
   VIEWS PASS gds: 198 pins of the abstract labelled over their pin shapes, each on its abstract layer
   VIEWS PASS gds: keep-out 1027.32 to 1177.32 by 11.34 to 161.34 um holds no device and nothing from Metal1 to Metal3
   VIEWS PASS gds: nothing on TopMetal2
   VIEWS PASS gds: RM_IHPSG13_1P_512x64_c2_bm_bist: 4 placed with the kit's layout, as in the netlist
   VIEWS PASS gds: RM_IHPSG13_1P_256x48_c2_bm_bist: 4 placed with the kit's layout, as in the netlist
   VIEWS PASS gds: RM_IHPSG13_2P_256x32_c2_bm_bist: 2 placed with the kit's layout, as in the netlist
   VIEWS PASS flat slow: every loaded driver annotated from fornacite_ce_slow.spef (139 drivers load nothing)
   VIEWS PASS model slow: every one of the 196 netlist ports has its pin on the model
   VIEWS PASS model slow: 269 port arcs (clock-to-output, setup, hold) within 0.020 ns of the flat timing
   VIEWS NOTE model slow: sign-off's 5% derates on the flat layout move the port figures by at most setup 0.245 ns (res_ready), hold 0.140 ns (sts_pol[2]), c2q_late 0.147 ns (apb_prdata[12]), c2q_early 0.133 ns (res_valid); the models carry no derate
   VIEWS PASS model typical: 269 port arcs (clock-to-output, setup, hold) within 0.020 ns of the flat timing
   VIEWS PASS model fast: 269 port arcs (clock-to-output, setup, hold) within 0.020 ns of the flat timing
   VIEWS NOTE model fast: sign-off's 5% derates on the flat layout move the port figures by at most setup 0.101 ns (res_ready), hold 0.060 ns (sts_pol[2]), c2q_late 0.058 ns (apb_prdata[12]), c2q_early 0.056 ns (res_valid); the models carry no derate
   VIEWS PASS mode func: case analysis scan_mode 0, scan_en 0
   VIEWS PASS mode shift: case analysis scan_mode 1, scan_en 1
   VIEWS PASS mode capture: case analysis scan_mode 1, scan_en 0
   VIEWS PASS mode capture: check_setup clean
   VIEWS PASS /work/main/build/views

The 139 drivers that load nothing are the 19 unread APB inputs and 120 unused SRAM outputs: the port A read data of both CIR stores, whose port A only writes, and 56 unused side store bits.

The comparison of the models with the flat timing follows. Each entry is the worst flat figure of the group in ns, with the largest difference of any port in the group, model minus flat, in brackets. Setup and hold are the requirement at the input pin, clock-to-output the arrival at the output pin with 10 fF. Nineteen APB inputs have no path and appear in neither view.

.. list-table:: Models against flat timing, func constraints, r24c (ns)
   :header-rows: 1

   * - Group
     - Arc
     - Ports
     - Slow
     - Typical
     - Fast
   * - samples
     - setup
     - 35
     - 1.389 (0.000)
     - 0.775 (0.000)
     - 0.433 (0.000)
   * - samples
     - hold
     - 35
     - 0.874 (0.000)
     - 0.594 (0.000)
     - 0.434 (0.000)
   * - polarities
     - setup
     - 17
     - 1.440 (0.000)
     - 0.767 (0.000)
     - 0.440 (0.000)
   * - polarities
     - hold
     - 17
     - 0.658 (0.000)
     - 0.449 (0.000)
     - 0.323 (0.000)
   * - polarities
     - clock-to-output
     - 1
     - 2.432 (0.000)
     - 1.539 (0.000)
     - 1.036 (0.000)
   * - results
     - setup
     - 1
     - 1.578 (0.000)
     - 0.844 (0.000)
     - 0.499 (0.000)
   * - results
     - hold
     - 1
     - 0.931 (0.000)
     - 0.620 (0.000)
     - 0.451 (0.000)
   * - results
     - clock-to-output
     - 34
     - 2.703 (0.000)
     - 1.692 (0.000)
     - 1.127 (0.000)
   * - apb
     - setup
     - 28
     - 3.243 (0.000)
     - 1.982 (0.000)
     - 1.289 (0.000)
   * - apb
     - hold
     - 28
     - 0.239 (0.000)
     - 0.156 (0.000)
     - 0.113 (0.000)
   * - apb
     - clock-to-output
     - 34
     - 2.935 (0.000)
     - 1.810 (0.000)
     - 1.158 (0.000)
   * - polarities
     - early clock-to-output (listed)
     - 1
     - 2.413 (+0.001)
     - 1.527 (+0.001)
     - 1.028 (+0.001)
   * - results
     - early clock-to-output (listed)
     - 34
     - 2.408 (+0.001)
     - 1.519 (+0.001)
     - 1.021 (+0.001)
   * - apb
     - early clock-to-output (listed)
     - 34
     - 1.509 (+1.126)
     - 0.932 (+0.693)
     - 0.608 (+0.446)

A bracketed 0.000 is a difference under 0.5 ps. The early arrival of ``apb_prdata`` is up to 1.126 ns before the model's arc, because ``apb_prdata`` comes from either of two registers through a multiplexer and the model holds only the later one. The integration notes give the early figures for the chip's hold checks.

Failing once
------------

The comparison was run on a model written as the earlier views were, with no parasitics read. It went into build/views_work/bad with every other view taken from build/views, and ``make check-views VIEWS_CHECKED=build/views_work/bad`` failed on the slow model alone:

.. code-block:: text

   VIEWS FAIL model slow: smp_data[31] setup: model -0.169 ns, flat -0.685 ns, difference +0.517 ns over 0.020
   VIEWS FAIL model slow: smp_data[31] hold: model 0.303 ns, flat 0.808 ns, difference -0.504 ns over 0.020
   VIEWS FAIL model slow: 219 more arcs differ
   VIEWS FAIL /work/main/build/views_work/bad (1 steps failed)

.. list-table:: Slow model without parasitics against the flat timing (ns)
   :header-rows: 1

   * - Group and arc
     - Flat
     - Good model
     - Model without parasitics
     - Largest difference
   * - results, clock-to-output
     - 2.703
     - 2.703
     - 1.798
     - -0.905 (``res_valid``)
   * - apb, clock-to-output
     - 2.935
     - 2.935
     - 2.051
     - -0.888 (``apb_prdata[26]``)
   * - polarities, clock-to-output
     - 2.432
     - 2.431
     - 1.752
     - -0.679 (``sts_ready``)
   * - samples, setup
     - 1.389
     - 1.389
     - 0.886
     - +0.573 (``smp_data[0]``)
   * - apb, setup
     - 3.243
     - 3.243
     - 2.731
     - -0.603 (``apb_psel``)

The model without parasitics is 0.68 to 0.91 ns optimistic in clock-to-output, as the earlier views were. A second folder, build/views_work/bad2, held an abstract with ``smp_valid`` moved to Metal2, a GDS with the ``res_irq`` label removed and a Metal2 shape added in the keep-out, and a shift SDC with one port name changed. The check failed on each:

.. code-block:: text

   VIEWS FAIL abstract: pin smp_valid on west edge, layer Metal2; the plan puts it on the west edge, Metal3
   VIEWS FAIL gds: pin res_irq: no label on ['Metal3'] over a pin shape (labels [])
   VIEWS FAIL gds: pin smp_valid: no label on ['Metal2'] over a pin shape (labels [('Metal3', 360,665280)])
   VIEWS FAIL gds: keep-out (1027.32,11.34;1177.32,161.34) holds Metal2 1
   VIEWS FAIL mode shift: constraints: Warning 366: fornacite_ce_shift.sdc line 20, port 'scan_clock' not found.
   VIEWS FAIL mode shift: check_setup: Warning: There are 12102 unconstrained endpoints.
   VIEWS FAIL /work/main/build/views_work/bad2 (3 steps failed)

Not checked
-----------

- The models were compared at one output load (10 fF) and an ideal input edge, under the func constraints only. The resets and ``scan_cap_*`` have arcs that were not compared.
- The SPEF is the project's own extraction, not the one that sign-off makes, and it was not compared with it.
- The GDS is a copy of the one that s24c judged, and its DRC and LVS were not repeated.
- The abstract was not tried in a chip-level place and route. Its obstruction covers the keep-out, which the chip must open for its monitor (integration notes, Outline and keep-out).
- The views target of commit bb1d432 left its SPEF files (``views_*.spef``) in build/flow. They are no longer written or read, and they were left in place.

Read-back on the release layout r25c
------------------------------------

``make views`` ran on the clean checkout of the release run (commit 7bb1cca, whose flow files equal those of 7e24f01), from the final database of r25c, at 4 threads, with empty home folder. It wrote every view and ended with ``make check-views`` passing in 265 s:

.. code-block:: text

   VIEWS PASS abstract: 196 signal pins match the netlist's ports, each on its group's edge and layer (west 37, north 41, east 118)
   VIEWS PASS gds: keep-out 1027.32 to 1177.32 by 11.34 to 161.34 um holds no device and nothing from Metal1 to Metal3
   VIEWS PASS flat slow: every loaded driver annotated from fornacite_ce_slow.spef (139 drivers load nothing)
   VIEWS NOTE model slow: sign-off's 5% derates on the flat layout move the port figures by at most setup 0.237 ns (res_ready), hold 0.144 ns (apb_paddr[4]), c2q_late 0.263 ns (apb_prdata[0]), c2q_early 0.128 ns (res_valid); the models carry no derate
   VIEWS PASS model slow: 269 port arcs (clock-to-output, setup, hold) within 0.020 ns of the flat timing
   VIEWS PASS model typical: 269 port arcs (clock-to-output, setup, hold) within 0.020 ns of the flat timing
   VIEWS PASS model fast: 269 port arcs (clock-to-output, setup, hold) within 0.020 ns of the flat timing
   VIEWS PASS mode capture: check_setup clean
   VIEWS PASS /work/release/build/views

.. list-table:: Models against flat timing, func constraints, r25c (ns; worst flat figure of the group, largest model-minus-flat difference in brackets)
   :header-rows: 1

   * - Group
     - Arc
     - Slow
     - Typical
     - Fast
   * - samples
     - setup / hold
     - 1.538 / 0.817 (0.000)
     - 0.849 / 0.567 (0.000)
     - 0.466 / 0.434 (0.000)
   * - polarities
     - setup / hold / clock-to-output
     - 1.243 / 0.949 / 2.310 (0.000)
     - 0.675 / 0.617 / 1.459 (0.000)
     - 0.368 / 0.441 / 0.981 (0.000)
   * - results
     - setup / hold / clock-to-output
     - 1.593 / 1.013 / 2.594 (0.000)
     - 0.858 / 0.665 / 1.636 (0.000)
     - 0.483 / 0.477 / 1.093 (0.000)
   * - apb
     - setup / hold / clock-to-output
     - 2.760 / 0.367 / 5.261 (0.000)
     - 1.689 / 0.240 / 3.029 (0.000)
     - 1.097 / 0.179 / 1.810 (0.000)
   * - apb
     - earliest clock-to-output (listed only)
     - 1.567 (+3.155)
     - 0.976 (+1.726)
     - 0.647 (+0.981)

Against r24c the APB clock-to-output grew from 2.935 to 5.261 ns at the slow corner. CIR store B's read register, which drives ``apb_prdata`` through the 2:1 multiplexer, now sits beside its SRAM like the other read registers, about 1 mm from the east edge. The output budget is 9.4 ns, and sign-off's output setup holds with at least 3.3 ns to spare. Because the latest arc moved and the earliest did not, the gap that a hold check at the chip must allow for on ``apb_prdata`` grew to 3.16 ns at the slow corner.

Keep-out opened in the abstract
-------------------------------

The first abstracts obstructed Metal1 to TopMetal1 over the whole outline above y = 10.71 um, keep-out included, so the chip had to cut the obstruction itself before placing its process monitor there. ``flow/views.tcl`` now writes the abstract as before and then cuts the Metal1, Metal2 and Metal3 obstruction around the database's keep-out blockage (the keep-out with its 20 um halo) and the strip below it down to the south edge, so the monitor can be reached from outside on those layers. Metal4, Metal5 and TopMetal1 keep one rectangle over the outline, because the grid's TopMetal1 straps cross the keep-out. The same script writes the views of 1.0 and of 1.1, whose database, folder and constraints come from ``VIEW_DB``, ``VIEW_DIR`` and ``VIEW_SDC_PREFIX``.

The abstract step of the views check now reads the final database, places the keep-out as the floorplan does, requires the matching blockage in the database, and fails if any Metal1 to Metal3 obstruction or pin shape lies over the keep-out, its halo or the strip below it, or if anything else of the layout's extent is left open on Metal1 to TopMetal1. The GDS step also requires the strip below the keep-out to hold no device and nothing from Metal1 to Metal3. On the 1.0 final database (r25c build), the new abstract passes and the abstract of the earlier script fails:

.. code-block:: text

    VIEWS PASS abstract: Metal1, Metal2, Metal3 open over the keep-out with its halo and down to the south edge, 1007.32 to 1197.32 by 0.00 to 181.34 um, with no pin shape
    VIEWS PASS abstract: Metal1 to TopMetal1 obstructed over the rest of the layout's extent, 0.00 to 2204.64 by 10.71 to 1481.76 um
    VIEWS PASS gds: strip 1007.32 to 1197.32 by 0.00 to 11.34 um below the keep-out holds no device and nothing from Metal1 to Metal3

    VIEWS FAIL abstract: Metal1 obstructed over 32420 um2 of the keep-out with its halo and the strip below it, 1007.32 to 1197.32 by 0.00 to 181.34 um
    VIEWS FAIL abstract: Metal2 obstructed over 32420 um2 of the keep-out with its halo and the strip below it, 1007.32 to 1197.32 by 0.00 to 181.34 um
    VIEWS FAIL abstract: Metal3 obstructed over 32420 um2 of the keep-out with its halo and the strip below it, 1007.32 to 1197.32 by 0.00 to 181.34 um

A hand-edited abstract with Metal4 opened over the keep-out, Metal2 opened too far north and a pin shape inside the keep-out failed with one line for each fault. The other views of 1.0 written by the changed script equal the earlier ones, apart from the SPEF date lines. No chip-level placement or routing was tried with the new abstract.
