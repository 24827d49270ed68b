Closure run at 24 taps
======================

Run r24c is ``make signoff`` on a clean checkout of commit daf84e2, with an empty build folder and an empty home folder, at 8 threads. It rebuilt the layout from synthesis to GDS in about 40 minutes and then ran the sign-off command (run s24c, in the sign-off record) and the project's own checks.

Cause and fix
-------------

The first full sign-off (s24, on r24) failed on misses that the flow could not see. Its timing on routed databases came from an extraction that was never read back into the timer, so every stage after routing still timed on estimates. Nets that the router took round the SRAMs were up to six times longer than their placement estimate, which showed only at sign-off as slew and capacitance misses on SRAM inputs and on small repair buffers.

We now extract the routed database in a session of its own, write the SPEF with the wire capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one, as sign-off does, and read it back. Our slew at ``u_seg_ram0.u_sram/A_DIN[13]`` then matched sign-off's 0.71 ns. Two ECO stages on the routed database follow detailed routing. The functional round sizes cells for setup, splits loads over the fanout limit of 8, upsizes or buffers each net over a slew or capacitance limit, and repairs hold. The shift round repairs hold under the shift constraints. Only new and resized cells move, and only their nets are routed again.

Three causes were fixed ahead of the ECO:

- Shift-mode hold repair had put 458 delay cells on paths between domains, because scan_clk reached the APB registers 0.81 ns and the clk_smp registers 0.36 ns before the clk_est registers. Some landed on the functional setup path from the sample FIFO's read pointer to ``store_data``. A new stage buffers the scan_clk branch into each earlier domain's multiplexer until the mean arrivals agree within 0.08 ns, and shift-mode hold repair then needed 243 cells.
- Moving controller B to the centroid of its sinks left a ``sg13g2_nor3_1`` of its own logic 800 um away, with a 2.6 ns slew. The controllers now take along the gates that feed only them.
- repair_timing removed buffers and so merged loads past the fanout limit (15 on one ``store_data`` register). Buffer removal is now off.

Gate copies now span at most 30 um, which cured the typical clock slew of 164 ps, and the skew padding band is 0.20 ns instead of 0.30 ns.

Results
-------

.. list-table:: Cells by stage (run r24c, without fill and macros)
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um²)
   * - placement
     - 38,956
     - 596,339
   * - tie sharing
     - 37,411
     - 585,126
   * - repair
     - 38,799
     - 598,716
   * - clock tree (4,035 padding buffers, 1,388 gate copies)
     - 46,291
     - 725,666
   * - scan_clk balance and shift hold
     - 46,546
     - 729,743
   * - global route repair
     - 46,739
     - 733,248
   * - final (with 408 antenna diodes and the ECO cells)
     - 47,171
     - 736,002 (sign-off's cell area)

- Global route: no overflow (Metal2 43.5%, Metal3 44.4%, Metal4 13.8%, Metal5 14.3%). Detailed route: 0 markers; antenna repair 0 left.
- ECO, functional round: 25 pins over a slew or capacitance limit and 5 setup endpoints before, 0 after; 62 cells new, resized or moved and 124 nets routed again, with 0 markers and 0 antenna violations. Shift round: 1 hold endpoint, 1 cell.
- Shift-mode balance: mean scan_clk arrival clk_est 2.753 ns, clk_smp 2.391 ns, APB 1.844 ns before, and 2.753, 2.699 and 2.731 ns after 3 and 9 buffers.

.. list-table:: Clock skew and insertion at the tree stage (scripts/clock_report.tcl on 4_2_balance, placement parasitics)
   :header-rows: 1

   * - Mode
     - Domain
     - Skew (ns)
     - Insertion (ns)
   * - func
     - clk_smp
     - 0.192
     - 2.287
   * - func
     - clk_est
     - 0.284
     - 2.243
   * - shift
     - clk_smp
     - 0.192
     - 2.582
   * - shift
     - clk_est
     - 0.284
     - 2.651
   * - capture
     - clk_smp
     - 0.192
     - 2.584
   * - capture
     - clk_est
     - 0.284
     - 2.572

The clock report fails, as it should, on a database without clock trees (3_4_repair: skew up to 37 ns, exit 1).

On the final database (slow corner, our extraction, no derates), each SRAM clock pin meets the clock within the arrival spread of the registers that capture its outputs, except CIR store A, whose ``A_CLK`` comes 0.09 to 0.17 ns after its 32 capture registers. The widest case is segment bank 1: ``A_CLK`` at 2.251 ns and its 64 capture registers from 1.970 to 2.304 ns.

What limits the margin
----------------------

Before the ECO, the worst functional setup endpoint at the slow corner was an SRAM read into its capture register, -0.069 ns, with the register three wire buffers (0.73 ns) away from the ``A_DOUT`` pin. The ECO's sizing brought it to a small positive margin. Placing the capture registers beside their SRAM pins after global placement raised clk_est setup after placement repair from -0.002 to +0.314 ns in a trial on the same commit, but at global route the worst path became ``store_data`` into the energy logic through two SRAM hold delay cells on the shared register output (+0.021 ns against +0.028 without the change), so the trial was not kept. Hold cells for the SRAM inputs belong on the SRAM branches only, and that is the next change to the flow.
