# Fornacite-CE

Fornacite-CE is the clipping-aware STS channel estimator of the 802.15.4z secure-ranging chip. It takes the 499.2 MS/s ADC stream as four complex 4-bit samples per 124.8 MHz clock, correlates the frame's 2,048-pulse STS segment against the secure element's polarities in real time, stores the segment in eight SRAMs, and refines the channel impulse response in up to three passes that lower the weights of clipped samples behind sidelobe artifacts. The CIR and a result record go to the ranging processor and to an APB window. The block is one flat level, `fornacite_ce`, on IHP SG13G2 with ten SRAM macros, three functional clocks (clk_smp, clk_est, pclk), full scan through two on-chip clock controllers, and three modes (func, shift, capture).

<img src="runs/layout_c51.png" alt="Final layout of release 3.4, run c51" width="480">

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and record in [doc/interface.rst](doc/interface.rst), what the chip must provide in [doc/integration.rst](doc/integration.rst), the plan's review in [doc/design_review.rst](doc/design_review.rst), and the run records in [runs/](runs/).

## Status

Release 3.4 (commit 29a7537, run c51) is the signed-off design. `make signoff` on a clean checkout of that commit ended `SIGNOFF PASS` in the recorded run s51c and in the release run s51r, every own check passed, and it exited 0. Release 3.4 has 3.3's RTL, constraints and limits, and mends its layout at the SRAMs' antennas: with the SRAMs' own metal and gates counted, and each diffusion counted only from the layer that joins it, the kit's antenna rule failed on release 3.3's GDS on two SRAM address nets (231.1 and 230.0 against 200, run c48), which the sign-off command's antenna check passes. Every SRAM input pin and every gate that an SRAM output drives now has an antenna diode beside it, and two own checks judge the final database (`make sram-diodes`) and the GDS (`make antenna-gds`). On c51's GDS no SRAM gate reaches 200; one standard-cell gate stands at 201.7, over the rule's 200 and within the 220 that the check lets stand (Open). The layout was built afresh. It takes 40.68 mW on the workload at typical (3.3: 40.58 mW). One target of the 3.1 issue stays missed and stands in signoff/pending: the control mutant score of 19 of 20 (18 of 20). Release 3.3 (commit c8bfc3a, run c44), release 3.2 (commit ff469e2, run c42), release 3.1.2 (commit 47890e4, run c39), release 3.1.1 (commit 9b44a2d, run c38), release 3.1 (commit 50cbdf7, run c32) and release 3.0 (commit 471e943, run c31) stay signed off by the command and buildable from their commits; none of them was checked on its GDS with the SRAMs' antennas counted except 3.3, which fails there. Only `SIGNOFF PASS` signs a design off.

The block is one level, so its flat timing is its own. Sign-off times the whole flat layout, macros by their Liberty, and no partition view enters it.

RTL freeze: the RTL of commit 6bd80f4 was frozen for release 1.0. Release 1.1 changed it once, for the root switches (design review rows E1 to E6), and that is the RTL of 2.0. Release 2.1 changed it for the record and read-data faults (rows Q1 to Q5), first as a patch and now merged, release 3.0 for the hazard-free reset bypass (row R1), release 3.1 added clock gates for power, the reason being the sign-off power report (rows S1 to S3), release 3.2 mends three faults that failing cases at the ports showed (run record "Release 3.2: configuration copy, held frames and OVERRUN"), and release 3.3 mends 3.2's configuration copy after two more such cases (run record "Release 3.3: configuration copy at the start word (runs c43 and c44)"). Release 3.4 keeps 3.3's RTL. A later RTL change needs a reason from a report, a review or a failing test. The outline at 52% starting utilization is a locked goal since the freeze (at most 3,270,000 um²).

## Releases

| Release | Design | Rebuilt by | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | the layout of commit 7e24f01 | `make signoff` in a checkout of 7e24f01 | s25c `SIGNOFF OPEN` (28 passed, mutants open); release run s25r `SIGNOFF FAIL` on mutants alone | [runs/release.rst](runs/release.rst) |
| 1.1 | 1.0 with the root switches, as a functional ECO on 1.0's routed database, from commit ba51626 | `make signoff` in a checkout of ba51626 (rebuilds 1.0, then the ECO) | s26e `SIGNOFF OPEN` (29 passed, mutants open); release run s26r `SIGNOFF FAIL` on mutants and record | [runs/eco1.rst](runs/eco1.rst) |
| 2.0 | the 1.1 RTL implemented afresh, clock network rebuilt for power, commit 150b22e | `make signoff` in a checkout of 150b22e (run c29) | s29c `SIGNOFF OPEN` (28 passed, mutants open); release run s29r `SIGNOFF FAIL` on mutants alone | [runs/clock_power.rst](runs/clock_power.rst) |
| 2.1 | 2.0 with the record and read-data fixes, as a functional ECO on 2.0's routed database, commit d91ea5b | `make signoff` in a checkout of d91ea5b (run c30; rebuilds 2.0, then the ECO) | e30c `SIGNOFF PASS` (30 passed); release run e30r `SIGNOFF PASS` (31 passed) (2.0 in the same run: s30c `SIGNOFF OPEN`, s30r `SIGNOFF FAIL` on mutants alone) | [runs/eco2.rst](runs/eco2.rst) |
| 3.0 | the 2.1 RTL with the kit-cell reset bypass, implemented afresh with reset trees and repair by mode, commit 471e943 | `make signoff` in a checkout of 471e943 (run c31) | s31c `SIGNOFF PASS` (29 passed); release run s31r `SIGNOFF PASS` (30 passed) | [runs/release3.rst](runs/release3.rst) |
| 3.1 | the 3.0 RTL with 24 clock gates for power, implemented afresh with mended tree sizing, raised gates and the read data registers beside their pins, commit 50cbdf7 | `make signoff` in a checkout of 50cbdf7 (run c32) | s32c `SIGNOFF PASS` (29 passed); release run s32r `SIGNOFF PASS` (30 passed) | [runs/release31.rst](runs/release31.rst) |
| 3.1.1 | the 3.1 RTL with the APB root at the pclk sinks, raised gates beside their buffers and the post-route clock trim, commit 9b44a2d | `make signoff` in a checkout of 9b44a2d (run c38) | s38c `SIGNOFF PASS` (29 passed); release run s38r `SIGNOFF PASS` (30 passed) | [runs/release311.rst](runs/release311.rst) |
| 3.1.2 | 3.1.1 with the read data scan load behind a buffer, commit 47890e4 | `make signoff` in a checkout of 47890e4 (run c39) | s39c `SIGNOFF PASS` (29 passed); release run s39r `SIGNOFF PASS` (30 passed) | [runs/release311.rst](runs/release311.rst) |
| 3.2 | the 3.1.2 flow on RTL mended at three reset and drop faults, with early clock branches lifted before the trim, implemented afresh, commit ff469e2 | `make signoff` in a checkout of ff469e2 (run c42) | s42c `SIGNOFF PASS` (29 passed); release run s42r `SIGNOFF PASS` (30 passed) | [runs/release32.rst](runs/release32.rst) |
| 3.3 | the 3.2 flow on RTL with the three-stage configuration copy, implemented afresh, commit c8bfc3a | `make signoff` in a checkout of c8bfc3a (run c44) | s44c `SIGNOFF PASS` (29 passed); release run s44r `SIGNOFF PASS` (30 passed) | [runs/release33.rst](runs/release33.rst) |
| 3.4 | the 3.3 RTL with antenna diodes at every SRAM input and every gate that an SRAM output drives, implemented afresh, commit 29a7537 | `make signoff` in a checkout of 29a7537 (run c51) | s51c `SIGNOFF PASS` (29 passed); release run s51r `SIGNOFF PASS` (30 passed) | [runs/release34.rst](runs/release34.rst) |

The release commits of 1.0 and 1.1 carry their own benches (1.0's enters test mode without the entry sequence), so beside the current lock their lock check fails, and only that check: their other results stand as recorded. Release 1.1's ECO tree (patches, ECO scripts, its constraints and its sign-off configuration) lives at its release commit only.

Release 2.1's RTL and testbench are now the mainline's: `eco/rtl.patch` and `eco/tb.patch` were merged into `rtl/` and `tb/`, and the lock holds the 2.1 top testbench. The mainline configuration, `signoff/fornacite_ce.toml`, signs off a layout built afresh from the mainline RTL (release 3.4; release 3.3 from c8bfc3a, release 3.2 from ff469e2, release 3.1.2 from 47890e4, release 3.1.1 from 9b44a2d, release 3.1 from 50cbdf7, release 3.0 from 471e943). Release 2.0 is rebuilt from 150b22e, and release 2.1 (2.0 and its ECO, with `eco/` and `signoff/fornacite_ce_eco2.toml`) from d91ea5b. Beside the current lock, the lock check of both fails, since they carry their own benches, and only that check.

From 1.1 on, the chip keeps its clocks running through every change of `scan_mode` and applies the entry and exit sequences of the integration notes. Release 1.0 asked the chip to stop its clocks around each change.

## Release 3.4

Run c51 is `make signoff` on a clean checkout of commit 29a7537 placed beside the lock, with empty build and home folders and THREADS=8. It built the layout from synthesis to GDS, ran the sign-off command with `--record` (s51c) with the GDS antenna check beside it, then the release run (s51r) beside the own checks, and exited 0 after 105 minutes (CI run ci52 shared the machine for part of it). The run record is [runs/release34.rst](runs/release34.rst), with the check lines in [runs/c51_signoff.txt](runs/c51_signoff.txt) and the GDS antenna reports of c48 and c51 in [runs/antenna_c48.rpt](runs/antenna_c48.rpt) and [runs/antenna_c51.rpt](runs/antenna_c51.rpt). The figures below come from c51; the 3.3 column is c44's, and c48's where it says so.

| Target | Requirement | 3.4 (c51) | 3.3 (c44) | Run |
|---|---|---|---|---|
| Kit antenna rule on the GDS, SRAMs' metal and gates counted, each diffusion from the layer that joins it | metal ratio at most 200; up to 220 stands and is listed | no SRAM gate at 200 or over; one standard-cell gate, in `u_rst_est.u_bypass.u_gate`, stands at **201.7** on Metal5; no other antenna rule item | c48: **231.1** and **230.0** on Metal4 in `u_side_ram0` and `u_seg_ram0` (fail), 218.6 and 200.9 in two SRAMs and 200.3 and 200.2 in two standard cells (stand) | c51 `make antenna-gds`, c48 `scripts/antenna_gds.sh` |
| SRAM antenna diodes | a diode on the net within 30 um of each of the 3,080 SRAM inputs and gates on SRAM outputs | 3,080 of 3,080 (1,542 within 10 um, farthest 29.80 um), 2,726 diodes | c48: 35 of 3,080, from the router's antenna repair | c51 `make sram-diodes`, c48 `scripts/check_macro_diodes.tcl` |
| Setup and hold, every mode and corner | no violation | +0.435 ns (capture, `sts_valid` to `sts_ready_reg`; func +0.467 ns) / +0.035 ns (shift, fast, `scan_in[2]` to `u_seg_ram1.rdata[0]_reg/SCD`) | +0.289 / +0.042 ns | s51c slack |
| Skew per fast domain and mode, drift | at most 0.30 ns at the tree stage, 0.6 ns at every stage; drift at most 0.08 ns | 0.192 / 0.191 ns tree stage, 0.191 / 0.201 ns global route, 0.242 / 0.231 ns final; drift +0.051 / +0.030 ns | 0.191 / 0.200 ns global route, 0.265 / 0.220 ns final; drift +0.074 / +0.020 ns | c51 `make clocks` |
| Insertion, worst mode | at most 2.80 / 2.92 / 3.0 ns | 2.790 / 2.884 / 2.695 ns | 2.790 / 2.884 / 2.662 ns | c51 `make clocks` |
| `apb` port clock-to-output, slow corner | at most 2.5 ns; the views' arcs within the read-back tolerance | 1.568 ns earliest to 2.274 ns latest over the 34 APB outputs; every arc within the 0.020 ns tolerance of the flat timing | `apb_prdata` 1.571 to 2.266 ns | c51 `make views` read-back |
| Block power / clock network, workload at typical | at most 45.5 mW | 40.68 / 13.41 mW | 40.58 / 13.34 mW | s51c power |
| Placed cells, cell area, IR drop, clock slew, die | reported; met | 43,488; 676,631 um² (diodes 14,838 um²); 0.0801% (0.96 mV); 134.73 ps against 150 ps; 2,198.88 x 1,477.98 um | 40,787; 661,723 um²; 0.0779%; 137.23 ps; the same die | s51c |
| Mutants, coverage | at least 26 of 30 and 19 of 20; 90% | 27 of 30; **18 of 20 in control, missed** (survivors 92 and 109, as in 3.3); lines 100%, branches 99.77% | 27 of 30, 18 of 20 | s51c mutants, coverage |
| Configuration copy reset race | the next frame's copy stops within one clk_smp period less 0.5 ns of `presetn`'s first change at the shadow | margin 6.339 ns slow, 7.013 ns fast | 6.306 / 7.000 ns | c51 `make copy-race` |
| RTL against 3.0 | every output port equal in every cycle of every bench run | 12 runs, 0 mismatches | 12 runs, 0 mismatches | c51 `make rtl-compare` |
| `make signoff` from a clean checkout | `SIGNOFF PASS` both runs, every own check, exit 0 | s51c `SIGNOFF PASS` (29 passed), s51r `SIGNOFF PASS` (30 passed), every own check passed, exit 0 | the same for s44c and s44r | c51 |

Run c50, of the first form of the diode placement (commit 0670a38), was stopped at global route with 18 SRAM pins left without a diode within 30 um (run record, Fix). `.ci/run` on a clean clone of 29a7537 with an empty HOME (run ci52) exited 0 in 25 minutes, with both antenna demos failing their checks as they must, and on a clean clone of 952dca1 (run ci53) in 22 minutes.

## Release 3.3

Run c44 is `make signoff` on a clean checkout of commit c8bfc3a placed beside the lock, with empty build and home folders and THREADS=8. It built the layout from synthesis to GDS, ran the sign-off command with `--record` (s44c), then the release run (s44r) beside the own checks, and exited 0 after 118 minutes (builds c43 and c45 shared the machine for part of it). Release 3.3 mends 3.2's configuration copy (specification, Configuration copy). The run record is [runs/release33.rst](runs/release33.rst), with the check lines in [runs/c44_signoff.txt](runs/c44_signoff.txt). The figures below come from c44; the 3.2 column is c42's.

| Target | Requirement | 3.3 (c44) | 3.2 (c42) | Run |
|---|---|---|---|---|
| Configuration cases at the ports | each passes on the mended RTL and fails on 3.2's | 4 of 4 pass (two cases at WINDOW_TAPS 24 and 48), all 4 fail on ff469e2; 3.2's 6 still pass and still fail on 91b3beb | | `make check-reset-drop`, `make check-reset-drop-copy-before`, `make check-reset-drop-before` |
| Configuration copy reset race | the next frame's copy stops within one clk_smp period less 0.5 ns of `presetn`'s first change at the shadow | margin 6.306 ns slow, 7.000 ns fast (lead 1.206 / 0.512 ns) | | c44 `make copy-race` |
| Setup and hold, every mode and corner | no violation | +0.289 ns (func and capture, `u_store_writer.store_data[15]` to the energy sum) / +0.042 ns (shift, fast) | +0.207 / +0.045 ns | s44c slack |
| Skew per fast domain and mode, drift | at most 0.30 ns at the tree stage, 0.6 ns at every stage; drift at most 0.08 ns | 0.192 / 0.191 ns tree stage, 0.191 / 0.200 ns global route, 0.265 / 0.220 ns final; drift +0.074 / +0.020 ns | 0.195 / 0.214 ns global route, 0.272 / 0.235 ns final; drift +0.077 / +0.021 ns | c44 `make clocks` |
| Insertion, worst mode | at most 2.80 / 2.92 / 3.0 ns | 2.790 / 2.884 / 2.662 ns | 2.777 / 2.879 / 2.672 ns | c44 `make clocks`, s44c |
| `apb_prdata` clock-to-output, slow corner | at most 2.5 ns on every bit; the views' arcs within the read-back tolerance | 1.571 to 2.266 ns; each bit's latest within 0.001 ns of its arc and earliest within 0.036 ns (0.009 ns fast) | 1.619 to 1.745 ns; earliest within 0.008 ns | c44 `make views` read-back |
| Block power / clock network, workload at typical | at most 45.5 mW | 40.58 / 13.34 mW | 40.18 / 13.25 mW | s44c power |
| Placed cells, IR drop, clock slew, die | reported; met | 40,787; 0.0779% (0.93 mV); 137.23 ps against 150 ps; 2,198.88 x 1,477.98 um | 40,578; 0.0819%; 129.86 ps; 2,195.04 x 1,474.20 um | s44c |
| Mutants, coverage | at least 26 of 30 and 19 of 20; 90% | 27 of 30; **18 of 20 in control, missed** (survivors 92 and 109, as in 3.2); lines 100%, branches 99.77% | 27 of 30, 18 of 20 | s44c mutants, coverage |
| RTL against 3.0 | every output port equal in every cycle of every bench run | 12 runs, 3,584,001 clock edges, 0 mismatches (the top bench reaches none of the configuration cases) | 12 runs, 3,584,001 clock edges, 0 mismatches | c44 `make rtl-compare` |
| `make signoff` from a clean checkout | `SIGNOFF PASS` both runs, every own check, exit 0 | s44c `SIGNOFF PASS` (29 passed), s44r `SIGNOFF PASS` (30 passed), every own check passed, exit 0 | the same for s42c and s42r | c44 |

Commits after c8bfc3a and before 0670a38 change documents, records, pictures and the recorded figures only, and one flow change that trial t43 tried was taken back (run record, Clock drift in c43). `.ci/run` on a clean clone of 2d8c2ee with an empty HOME exited 0 in 27 minutes, after run c44, with all ten reset and configuration cases passing. Release 3.3's layout fails the kit's antenna rule on its GDS on two SRAM address nets (release 3.4).

## Release 3.2

Run c42 is `make signoff` on a clean checkout of commit ff469e2 placed beside the lock, with empty build and home folders and THREADS=8. It built the layout from synthesis to GDS, ran the sign-off command with `--record` (s42c), then the release run (s42r) beside the own checks, and exited 0 after 142 minutes (a `.ci/run` shared the machine for part of it). Release 3.2 mends three faults of 3.1.2's RTL at resets and drop bursts (segment control's configuration copy, which `presetn` could reach; a held frame's CIR store A slot, which a segment after `rst_smp_n` could rewrite; and OVERRUN, which lost drops less than three clk_smp cycles apart), and the first func ECO round makes an early clock branch later before the post-route trim. The run record is [runs/release32.rst](runs/release32.rst), with the check lines in [runs/c42_signoff.txt](runs/c42_signoff.txt). The figures below come from c42; the 3.1.2 column is c39's.

| Target | Requirement | 3.2 (c42) | 3.1.2 (c39) | Run |
|---|---|---|---|---|
| Reset and drop cases at the ports | each passes on the mended RTL and fails on 3.1.2's | 6 of 6 pass (three cases at WINDOW_TAPS 24 and 48); all 6 fail on 91b3beb | | `make check-reset-drop`, `make check-reset-drop-before` |
| Setup and hold, every mode and corner | no violation | +0.207 ns (func and capture, `u_store_writer.store_data[27]` to the energy sum) / +0.045 ns (fast) | +0.454 / +0.051 ns | s42c slack |
| Skew per fast domain and mode, drift | at most 0.30 ns at the tree stage, 0.6 ns at every stage; drift at most 0.08 ns | 0.183 / 0.191 ns tree stage, 0.195 / 0.214 ns global route, 0.272 / 0.235 ns final; drift +0.077 / +0.021 ns | 0.206 / 0.206 ns global route, 0.231 / 0.256 ns final; drift +0.025 / +0.050 ns | c42 `make clocks` |
| Insertion, worst mode | at most 2.80 / 2.92 / 3.0 ns | 2.777 / 2.879 / 2.672 ns | 2.754 / 2.838 / 2.631 ns | c42 `make clocks` |
| `apb_prdata` clock-to-output, slow corner | at most 2.5 ns on every bit; the views' arcs within the read-back tolerance of each bit's earliest and latest | 1.619 to 1.745 ns; each bit's latest within 0.001 ns of its arc and earliest within 0.008 ns (0.003 ns fast) | 1.732 to 1.917 ns; earliest within 0.007 ns | c42 `make views` read-back |
| Block power / clock network, workload at typical | at most 45.5 mW | 40.18 / 13.25 mW | 40.31 / 13.47 mW | s42c power |
| Placed cells, IR drop, clock slew, die | reported; met | 40,578; 0.0819% (0.98 mV); 129.86 ps against 150 ps; 2,195.04 x 1,474.20 um | 40,623; 0.0783%; 137.60 ps; 2,194.08 x 1,474.20 um | s42c |
| Mutants, coverage | at least 26 of 30 and 19 of 20; 90% | 27 of 30; **18 of 20 in control, missed** (survivors 92 and 109, as in 3.1.2); lines 100%, branches 99.76% | 26 of 30, 18 of 20 | s42c mutants, coverage |
| RTL against 3.0 | every output port equal in every cycle of every bench run | 12 runs, 3,584,001 clock edges, 0 mismatches (the top bench reaches none of the three faults) | the same | c42 `make rtl-compare` |
| `make signoff` from a clean checkout | `SIGNOFF PASS` both runs, every own check, exit 0 | s42c `SIGNOFF PASS` (29 passed), s42r `SIGNOFF PASS` (30 passed), every own check passed, exit 0 | s39c `SIGNOFF PASS` (29 passed), s39r `SIGNOFF PASS` (30 passed), every own check passed, exit 0 | c42 |

Commits after ff469e2 change documents, records, pictures, the pending list and the recorded figures only. `.ci/run` on a clean clone of 4841a81 with an empty HOME exited 0 in 41 minutes, beside run c42.

## Release 3.1.2

Run c39 is `make signoff` on a clean checkout of commit 47890e4 placed beside the lock, with empty build and home folders and THREADS=8. It built the layout from synthesis to GDS, ran the sign-off command with `--record` (s39c), then the release run (s39r) beside the own checks, and exited 0 after 102 minutes. Release 3.1.2 differs from 3.1.1 in the controllers stage alone: `apb_prdata[31]`'s register also drove the scan input of `u_apb_regs.last_slot[0]_reg` outside the strip beside the pins, and an `sg13g2_buf_1` beside the register now takes that load. The figures below come from c39; the 3.1.1 column is c38's, whose table below gives every other target. The check lines are in [runs/c39_signoff.txt](runs/c39_signoff.txt).

| Target | Requirement | 3.1.2 (c39) | 3.1.1 (c38) | Run |
|---|---|---|---|---|
| `apb_prdata` clock-to-output, slow corner | at most 2.5 ns on every bit; the views' arcs within the read-back tolerance of each bit's earliest and latest | 1.732 to 1.917 ns; each bit's latest within 0.001 ns of its arc and earliest within 0.007 ns (0.003 ns fast) | 1.736 to 2.046 ns; earliest 0.038 ns before the arc on `apb_prdata[31]` | c39 `make views` read-back |
| Skew per fast domain and mode, drift | at most 0.30 ns at the tree stage, 0.6 ns at every stage; drift at most 0.08 ns | 0.206 / 0.206 ns global route, 0.231 / 0.256 ns final; drift +0.025 / +0.050 ns | 0.206 / 0.205, 0.250 / 0.250 ns; +0.044 / +0.045 ns | c39 `make clocks` |
| Insertion, worst mode | at most 2.80 / 2.92 / 3.0 ns | 2.754 / 2.838 / 2.631 ns (shift, clk_smp) | 2.754 / 2.838 / 2.662 ns | c39 `make clocks` |
| Block power / clock network, workload at typical | at most 45.5 mW | 40.31 / 13.47 mW | 40.32 / 13.49 mW | s39c power |
| Setup and hold, every mode and corner | no violation; raised gate enables at least +0.3 ns at global route | +0.454 ns (capture) / +0.051 ns (fast); raised gate enables +0.840 ns at global route (func) | +0.450 / +0.048 ns; +0.840 ns | s39c slack, c39 `make raised-gates` |
| `est_rst_n` tree slew | at most 0.30 ns at every level | 0.293 ns worst | 0.293 ns | c39 reset_trees.rpt |
| Placed cells, IR drop, clock slew | reported; met | 40,623; 0.0783% (0.94 mV); 137.60 ps against 150 ps | 40,579; 0.0808%; 136.11 ps | s39c |
| Mutants | at least 26 of 30 and 19 of 20 | 26 of 30; **18 of 20 in control, missed** | the same | s39c mutants |
| `make signoff` from a clean checkout | `SIGNOFF PASS` both runs, every own check, exit 0 | s39c `SIGNOFF PASS` (29 passed), s39r `SIGNOFF PASS` (30 passed), every own check passed, exit 0 | the same | c39 |

Commits after 47890e4 change documents, records, the pending list, the recorded figures and pictures only. `.ci/run` on a clean clone of b3a26fb with an empty HOME exited 0 in 24 minutes.

## Release 3.1.1

Run c38 is `make signoff` on a clean checkout of commit 9b44a2d placed beside the lock, with empty build and home folders and THREADS=8. It built the layout from synthesis to GDS, ran the sign-off command with `--record` (s38c), then the release run (s38r) beside the own checks, and exited 0 after 100 minutes. The figures below come from it; the 3.1 column is c32's. The run record is [runs/release311.rst](runs/release311.rst), with the check lines in [runs/c38_signoff.txt](runs/c38_signoff.txt), excerpts of the flow's reports in [runs/c38_reports.txt](runs/c38_reports.txt) and the power split in [runs/power_split_c38.txt](runs/power_split_c38.txt).

| Target | Requirement | 3.1.1 (c38) | 3.1 (c32) | Run |
|---|---|---|---|---|
| `apb_prdata` clock-to-output, slow corner | at most 2.5 ns on every bit; the views' arcs within the read-back tolerance of each bit's earliest and latest | 1.736 to 2.046 ns; each bit's latest within 0.001 ns of its arc, earliest within 0.011 ns on 31 bits, **0.038 ns on `apb_prdata[31]`, missed** (tolerance 0.020 ns) | 2.708 to 3.186 ns; earliest 0.021 to 0.039 ns | c38 `make views` read-back |
| Skew per fast domain and mode | at most 0.30 ns at the tree stage, 0.6 ns at every stage; drift from global route to final at most 0.08 ns | 0.195 / 0.191 ns tree stage, 0.206 / 0.205 ns global route, 0.250 / 0.250 ns final; drift +0.044 / +0.045 ns | 0.195 / 0.190, 0.182 / 0.205, 0.258 / 0.318 ns; drift +0.076 / +0.113 ns | c38 `make clocks` |
| Insertion, worst mode | at most 2.80 ns tree stage, 2.92 ns global route, 3.0 ns final | 2.754 / 2.838 / 2.662 ns (shift, clk_smp) | 2.778 / 2.831 / 2.657 ns | c38 `make clocks` |
| Block power, workload at typical | at most 45.5 mW, split by part | 40.32 mW: SRAMs 10.30, registers 12.20, gates and copies 4.45, tree and port buffers 8.52, padding 0.49, other logic 4.34 mW | 40.85 mW: 10.30, 12.19, 4.45, 7.60, 1.90, 4.36 mW | s38c power, `make power-split` |
| Tree and padding buffers | at most 10.8 mW | 9.01 mW (314 padding buffers); clock network 13.49 mW | 9.50 mW (615); 13.99 mW | s38c power, `make clock-power` |
| Setup and hold, every mode and corner | no violation; every raised gate's enable at least +0.3 ns at global route in func and capture | +0.450 ns (capture) / +0.048 ns (fast); raised gate enables +0.840 / +0.793 ns at global route (func / capture) | +0.464 / +0.049 ns; +0.931 / +0.885 ns | s38c slack, c38 `make raised-gates` |
| Reset paths and removal | at least +1.0 ns at global route and final; no removal violation at the fast corner | capture +2.803 / +3.191 ns; removal +0.304 ns (shift) and +0.230 ns (func), final | +2.595 / +2.915 ns; +0.387 / +0.226 ns | c38 `make reset-paths` |
| `est_rst_n` tree slew | at most 0.30 ns at every level | 0.293 ns worst (`u_rst_est`) | 0.293 ns | c38 reset_trees.rpt |
| Refinement pass / first-pass latency | unchanged | 2,088 cycles / 30 of 40 | 2,088 / 30 | s38c goals, `make check-first-pass` |
| RTL against 3.0 | every output port equal in every cycle | 12 runs, 3,584,001 clock edges, 0 mismatches | the same | c38 `make rtl-compare` |
| Placed cells / die | reported / at most 3,270,000 um² | 40,579 / 3,234,513 um² (2,194.08 x 1,474.20 um) | 41,002 / 3,234,513 um² | s38c placement and goals |
| Port budgets, IR drop, DRC, LVS, antennas, electrical, coverage | met | met; IR drop 0.0808% (0.97 mV), 0 DRC violations, clock slew 136.11 ps against 150 ps | met | s38c |
| Mutants | at least 26 of 30 and 19 of 20 | 26 of 30; **18 of 20 in control, missed**: survivor 109 is proved equivalent in the design (`make formal-take`, one unproved premise) | 26 of 30, 18 of 20 | s38c mutants |
| Scan | every chain shifts | 8 chains of 98 to 726 flops, 0 errors | the same | c38 `make check-scan-shift` |
| `make signoff` from a clean checkout | `SIGNOFF PASS` both runs, every own check, exit 0 | s38c `SIGNOFF PASS` (29 passed), s38r `SIGNOFF PASS` (30 passed), every own check passed, exit 0 | the same | c38 |

<img src="runs/clock_trees_c38.png" alt="Clock trees of run c38" width="640">

The clock trees of c38 ([runs/clock_trees_c38.png](runs/clock_trees_c38.png)): clock wires by domain, tree buffers by size, gate cells.

Two builds led here. Run c37 (commit 6ad70c2) added the APB root move and the post-route clock trim. Its recorded sign-off passed, clk_est's drift fell to +0.043 ns, and the read data clock-to-output fell to at most 2.102 ns, but clk_smp's drift rose to +0.145 ns and the new stage check in `make clocks` failed. The cause was segment control's raised configuration gate, which stood 281 um from the buffer that it drives and drove that wire at 0.561 ns of slew, so its branch followed the estimate least. With each raised gate beside its buffer (trial t38, then c38), clk_smp's tree stage insertion fell by 0.262 ns in func mode, its padding shrank, and both drifts are under 0.08 ns. `apb_prdata[31]` still misses the read-back tolerance, because its register also drives the scan input of `u_apb_regs.last_slot[0]_reg` outside the strip beside the pins.

Commits after 9b44a2d up to 3f45aba change the pending list, the recorded figures, documents, records and pictures only. `.ci/run` on a clean clone of 7fb81f1 with an empty HOME exited 0 in 30 minutes, with a flow run beside it.

## Release 3.1

Run c32 is `make signoff` on a clean checkout of commit 50cbdf7 placed beside the lock, with empty build and home folders and THREADS=8. It built the layout from synthesis to GDS, ran the sign-off command with `--record` (s32c), then the release run (s32r) beside the own checks, and exited 0 after 83 minutes. The figures below come from it; the 3.0 column is c31's. The run record is [runs/release31.rst](runs/release31.rst), with the check lines in [runs/c32_signoff.txt](runs/c32_signoff.txt), excerpts of the flow's reports in [runs/c32_reports.txt](runs/c32_reports.txt), the power split of both releases in [runs/power_split_c31.txt](runs/power_split_c31.txt) and [runs/power_split_c32.txt](runs/power_split_c32.txt), and the gating candidates in [runs/gating_candidates.rst](runs/gating_candidates.rst).

| Target | Requirement | 3.1 (c32) | 3.0 (c31) | Run |
|---|---|---|---|---|
| Block power, workload at typical | at most 45.5 mW, split by part | 40.85 mW: SRAMs 10.30, registers 12.19, gates and copies 4.45, tree and port buffers 7.60, padding 1.90, other logic 4.36 mW | 48.85 mW: 10.30, 15.99, 4.59, 11.48, 1.53, 4.91 mW | s32c power, `make power-split` |
| Tree and padding buffers | at most 10.8 mW, the clock network by part with the gate copies | 9.50 mW (7.60 with the port buffers, 1.90 padding); 1,176 gates and copies, 4.45 mW; clock network 13.99 mW | 13.01 mW; 1,480, 4.59 mW; 17.65 mW | s32c power, `make clock-power` |
| Registers and SRAMs by unit and kind | reported before and after | 22.50 mW; 3,893 gated (6.76 mW), 1,061 ungated (5.44 mW) | 26.29 mW; 2,828 (5.03 mW), 2,126 (10.97 mW) | `make power-split` |
| Setup and hold, every mode and corner | no violation; every new or raised gate's enable at least +0.3 ns at global route in func and capture | +0.464 ns (capture) / +0.049 ns (shift, fast); raised gate enables +0.931 / +0.885 ns | +0.198 / +0.052 ns | s32c slack, c32 `make raised-gates` |
| Skew per fast domain and mode | at most 0.30 ns at the tree stage, 0.6 ns at every stage | 0.195 / 0.190 ns tree stage, 0.182 / 0.205 ns global route, 0.258 / 0.318 ns final | 0.193 / 0.227, 0.215 / 0.277, 0.217 / 0.312 ns | c32 `make clocks` |
| Insertion, worst mode | at most 2.80 ns tree stage, 2.92 ns global route, 3.0 ns final | 2.778 / 2.831 / 2.657 ns | 2.842 / 2.973 / 2.729 ns | c32 `make clocks` |
| Reset paths and removal | at least +1.0 ns at global route and final; no removal violation at the fast corner | capture +2.595 / +2.915 ns; removal +0.387 ns (shift) and +0.226 ns (func), final | +4.883 / +5.111 ns; +0.126 / +0.221 ns | c32 `make reset-paths` |
| `apb_prdata` clock-to-output, slow corner | at most 2.5 ns on every bit; the views' arcs within the read-back tolerance of each bit's earliest and latest | **missed**: 2.708 to 3.186 ns; each bit's earliest 0.021 to 0.039 ns before its arc (tolerance 0.020 ns) | 2.845 to 4.017 ns; up to 0.221 ns | c32 `make views` read-back |
| `est_rst_n` tree slew | at most 0.30 ns at every level | 0.293 ns worst (`u_rst_est`) | 0.575 ns | c32 reset_trees.rpt |
| Refinement pass / first-pass latency | unchanged | 2,088 cycles / 30 of 40 | 2,088 / 30 | s32c goals, `make check-first-pass` |
| RTL against 3.0 | every output port equal in every cycle of every bench run | 12 runs, 3,584,001 clock edges, 0 mismatches | | c32 `make rtl-compare` |
| Placed cells, final | reported by class against 3.0 | 41,002 (run record, Before and after) | 43,043 | s32c placement |
| Die area | at most 3,270,000 um² | 3,234,513 um² (2,194.08 x 1,474.20 um) | 3,267,459 um² | s32c goals |
| Port budgets, IR drop, DRC, LVS, antennas, electrical, coverage | met | met; IR drop 0.0778% (0.93 mV), 0 DRC violations, clock slew 136.52 ps against 150 ps | met | s32c |
| Mutants | at least 26 of 30 and 19 of 20 | 26 of 30; **18 of 20 in control, missed**: new survivor 109 changes no port of the top bench and is caught by the front-end unit bench | 26 of 30, 19 of 20 | s32c mutants |
| Scan | every chain shifts | 8 chains of 98 to 726 flops, 0 errors | 98 to 726 | c32 `make check-scan-shift` |
| `make signoff` from a clean checkout | `SIGNOFF PASS` both runs, every own check, exit 0 | s32c `SIGNOFF PASS` (29 passed), s32r `SIGNOFF PASS` (30 passed), every own check passed, exit 0 | the same | c32 |

<img src="runs/clock_trees_c32.png" alt="Clock trees of run c32" width="640">

The clock trees of c32 ([runs/clock_trees_c32.png](runs/clock_trees_c32.png)): clock wires by domain, tree buffers by size, gate cells. The reset trees are in [runs/reset_trees_c32.png](runs/reset_trees_c32.png).

The tree sizing fault of 3.0 was found by repeating its session on c31's database with a line per buffer and try: after a batch of resizes and a new estimate, the clk_est gate tree read the same slew at its loads for `sg13g2_buf_2`, `_4` and `_8` (0.240 ns) and took `sg13g2_buf_16`, while a new session reads 0.138 ns behind `sg13g2_buf_4`. A full delay update after every estimate mends it. The three misses are the `apb_prdata` clock-to-output (one attempt; pclk's root switch and multiplexer lie 1.2 mm from the APB edge, and the shift-mode round puts a delay cell on 31 of the 32 bits against the output hold at the mean scan_clk arrival), the control mutants (109 is caught only by a unit bench, since the locked top bench cannot reach it), and clk_est's skew drift of +0.113 ns from global route to final against the specification's allowance of 0.08 ns. Each stands in signoff/pending with its figure.

Commit 09ecf46, after the release commit, adds the front-end unit case for mutant 109; later commits change documents, records, pictures, the pending list and one report script (`scripts/cell_classes.py`), and commit e071898 moves the APB root in the controllers stage (trial t34), which release 3.1.1 carries; release 3.1 is rebuilt from 50cbdf7. `.ci/run` on a clean clone of e9be373 with an empty HOME exited 0 in 18 minutes.

## Release 3.0

Run c31 is `make signoff` on a clean checkout of commit 471e943 placed beside the lock, with empty build and home folders and THREADS=8. It built the layout from synthesis to GDS, ran the sign-off command with `--record` (s31c), then the release run (s31r) beside the own checks, and exited 0 after 75 minutes. The figures below come from it; the 2.1 column is c30's sign-off run e30c unless the row says otherwise. The run record is [runs/release3.rst](runs/release3.rst), with the check lines in [runs/c31_signoff.txt](runs/c31_signoff.txt) and excerpts of the flow's reports in [runs/c31_reports.txt](runs/c31_reports.txt).

| Target | Requirement | 3.0 (c31) | 2.1 (c30) | Run |
|---|---|---|---|---|
| Reset paths, slow corner: capture bound of 8.0 ns, shift and func recovery | at least +1.0 ns at global route before any routed round, and on the final database | global route +4.883 / +25.438 / +4.944 ns; final +5.111 / +25.646 / +5.103 ns; sign-off +5.111 / +25.563 / +5.103 ns | +0.246 ns in capture after the capture round, -0.764 ns without it (trial e28); +20.718 / +1.134 ns | c31 `make reset-paths`, s31c slack |
| Reset removal, fast corner, shift / func | no violation at global route and on the final database | +0.196 / +0.234 ns at global route, +0.126 / +0.221 ns final, +0.153 / +0.221 ns at sign-off | +0.118 / +0.308 ns | c31 `make reset-paths`, s31c slack |
| Reset net pulse at the falling edge of `scan_mode` with a reset pin held | none, on the final netlist | none: every flop, gate latch and SRAM of the three roots held | `est_rst_n` (2,202 flops) | c31 `make check-exit-hold` |
| Reset distribution changes in the routed rounds | every change counted and reported; none needed for the bounds | 0 in each of the four rounds | 3 `est_rst_n` buffers resized in 2.0's capture round; 2 removed by 2.1's ECO and 4 added in its rounds | c31 flow/eco.tcl, `scripts/reset_changes.sh` |
| Reset buffers by net and size | reported | 873 tree buffers in place of 807 repair buffers; 876 in the final netlist with the three port buffers, none `sg13g2_buf_1`, at most 4 deep | 822, 765 of them `sg13g2_buf_1`, up to 8 deep | c31 reset_trees.rpt, `make reset-buffers` |
| Setup, every mode and corner, 5% OCV | no violation; the worst path is not a reset path | +0.198 ns, `sts_valid` to `sts_ready_reg/D` in capture mode | +0.246 ns, the capture bound on `rst_est_n` | s31c slack |
| Hold, slow and fast, every mode | no violation | +0.052 ns (shift, fast) | +0.049 ns | s31c slack |
| Skew and insertion per fast domain and mode | 0.6 / 3.0 ns; tree stage aims 0.30 / 2.80 ns; drift from global route to final at most 0.08 ns | skew 0.217 / 0.312 ns final; insertion at most 2.842 ns at the tree stage (aim missed by 0.042 ns), 2.973 ns at global route, 2.729 ns final; drift +0.002 / +0.035 ns | 0.203 / 0.223 ns, at most 2.518 ns | c31 `make clocks` |
| Block power, workload at typical / clock network | at most 52.0 / 20.0 mW | 48.85 / 17.65 mW | 46.61 / 15.43 mW | s31c power, c31 `make clock-power` |
| Placed cells, final | 2.1's count plus the trees less the replaced repair buffers, both reported | 43,043; 42,589 + 873 - 807 = 42,655, and 388 more from the fresh build ([runs/release3.rst](runs/release3.rst), Before and after) | 42,589 | s31c placement |
| Die area | at most 3,270,000 um² (locked goal) | 3,267,459 um² (2,205.12 x 1,481.76 um) | 3,268,881 um² | s31c goals |
| Port budgets, IR drop, DRC, LVS, antennas, electrical, coverage | met | met; IR drop 0.0995% (1.19 mV), 0 DRC violations, clock slew 135.79 ps against 150 ps | met | s31c |
| Refinement pass / first-pass latency | at most 2,200 cycles / at most window + 16 | 2,088 / 30 of 40 at 24 taps | 2,088 / 30 | s31c goals, c31 `make check-first-pass` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | 26 of 30, 19 of 20 | s31c mutants |
| Scan | every chain shifts | 8 chains of 98 to 726 flops, 0 errors on the final netlist | 98 to 726 | c31 `make check-scan-shift` |
| Hand-off views | read back against the flat timing | every check passes; 269 port arcs within 0.020 ns at each corner | passes | c31 `make views` |
| `apb_prdata` clock-to-output, slow corner | one register per bit, apart by wire and load only, within the output budget of 9.4 ns | one register per bit; 2.845 to 4.017 ns over the 32 bits, each bit's earliest output up to 0.221 ns before its model arc | 2.009 to 2.377 ns, each within 1 ps | c31 `make views` read-back |
| `make signoff` from a clean checkout | `SIGNOFF PASS` with `--record` and in the release run, every own check passing, exit 0 | s31c `SIGNOFF PASS` (29 passed), s31r `SIGNOFF PASS` (30 passed), every own check passed, exit 0 | exits 1 (2.0's release run) | c31 |

<img src="runs/reset_trees_c31.png" alt="Reset trees of run c31" width="640">

The reset trees of c31 ([runs/reset_trees_c31.png](runs/reset_trees_c31.png), `make reset-picture`): each reset's nets in its own colour, tree buffers by size, synchronizer flops as diamonds. The clock trees of c31 are in [runs/clock_trees_c31.png](runs/clock_trees_c31.png).

Two faults were found on the way and mended before c31. In trial t31 the reset tree nets carried their buffers' names, so the SPEF readers dropped parts of those nets as unknown pins, and sign-off's netlist reader stopped on the double name: the nets are now named apart (commit 471e943), and a SPEF read with a node or pin not found fails the session. The reset path report's search filtered by net did not end under the shift constraints at global route: it now searches by each distribution's end pins and takes seconds (commit 811622b), and `make reset-paths` is one of the own checks. `make reset-paths-demo` shows that check failing, at -0.022 ns in capture, with every tree buffer swapped to `sg13g2_buf_1`.

Commits after 471e943 change documents, records, pictures and report scripts (`make reset-changes`) only. `.ci/run` on a clean clone of acb559f with an empty HOME exited 0 in 15 minutes.

## Release 2.1

Run c30 is `make signoff` on a clean checkout of commit d91ea5b placed beside the lock, with empty build and home folders and THREADS=8. It rebuilt release 2.0 to GDS and signed it off (s30c, s30r), built the ECO on 2.0's final database (`make eco-gds`) and signed it off with `signoff/fornacite_ce_eco2.toml` (e30c with `--record`, then the release run e30r beside the ECO's own checks). The figures below come from it; the 2.0 column is c29. The run record is [runs/eco2.rst](runs/eco2.rst), the bench cases' record [runs/eco2_bench.rst](runs/eco2_bench.rst).

| Target | Requirement | 2.1 (c30) | 2.0 (c29) | Run |
|---|---|---|---|---|
| Setup and recovery, slow corner, 5% OCV, every mode | no violation | +0.246 ns (capture bound on `rst_est_n`), +0.452 ns func | +0.246 / +0.452 ns | e30c slack |
| Hold, slow and fast, every mode | no violation | +0.049 ns (capture, fast) | +0.047 ns | e30c slack |
| Skew and insertion per fast domain and mode | within 0.02 ns of 2.0, within 0.6 / 3.0 ns | 0.203 / 0.223 ns, at most 2.518 ns | 0.203 / 0.223 ns, 2.518 ns | c30 `make eco-clocks` |
| `apb_prdata` clock-to-output, slow corner | one register per bit; the views' arc within the read-back tolerance of the earliest and latest | earliest 2.009, latest 2.377 ns over the 32 bits; each bit's earliest within 1 ps of its model arc | 2.062 / 5.358 ns, 2.90 ns apart | c30 `make eco-views` read-back |
| Block power, workload at typical / clock network | at most 52.0 / 20.0 mW | 46.61 / 15.43 mW | 46.66 / 15.47 mW | e30c power, `make eco-clock-power` |
| Cells added by the ECO / 2.0 cells moved | at most 150 / none | 126 (sign-off's count; 130 with the antenna diodes in the stage report) / 0 | | e30c frozen and goals |
| 2.0 cells removed / resized | only those of the changed logic, listed | 198, listed in the configuration's [frozen] table / 0 | | e30c frozen and goals |
| Refinement pass | at most 2,200 cycles | 2,088 | 2,088 | e30c bench and goals |
| Port budgets, IR drop, DRC, LVS, antennas, electrical | met | met; IR 0.079% | met | e30c |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | 83.3% (25 of 30) | e30c mutants |
| Scan | every chain repaired | 8 chains of 98 to 726 flops shift with 0 errors on the ECO's netlist, with a chain report traced from its database | 115 to 726 | c30 `make eco-check-scan-shift` |

<img src="runs/eco2_changes.png" alt="Changes of the 2.1 ECO, run c30" width="640">

The ECO's changes on c30's layout ([runs/eco2_changes.png](runs/eco2_changes.png)): the region round CIR store B (orange, bottom left), the APB port at the east edge (right) and the sequencer (top); cells added blue, cells of 2.0 removed red (the capture register along the macro's pin edge, the output multiplexer and the old next-state gates), wires of the new nets by layer (Metal2 red, Metal3 green, Metal4 ochre, Metal5 violet).

The ECO's own checks in c30, all on the ECO's final netlist or database or in the patched copy: first-pass latency, unit benches with the controllers' hand-overs, scan shift, four-state reset with clk_smp running and stopped, six-row skew and insertion, floorplan and scan targets (37 of 37), views with read-back, SRAM paths (CIR store B read +13.709 ns into the read data register), clock power by part. Every one passed. `make signoff` exits 1 in c30 only because 2.0's release run s30r fails on mutants; it took 111 minutes at 8 threads. The test-exit hold check (`make check-exit-hold`, `make eco-check-exit-hold`) joined the own checks after the release commit; it was run by hand on c30's two final netlists and passed on both ([runs/eco2.rst](runs/eco2.rst), last section). Commits after d91ea5b change documents, records, pictures and that check only.

## Release 2.0

Run c29 is `make signoff` on a clean checkout of commit 150b22e placed beside the lock, with empty build and home folders and THREADS=8. It rebuilt the layout from synthesis to GDS, ran the sign-off command with `--record` (s29c), then the release run (s29r) beside the own checks. The figures below come from it unless the row says otherwise. The baseline b27, the measurements behind the tree rules and the trials are in [runs/clock_power.rst](runs/clock_power.rst).

| Target | Requirement | Measured in 2.0 | 1.1 | Run |
|---|---|---|---|---|
| Block power, workload run at typical | at most 52.0 mW (goal) | 46.66 mW | 58.49 mW | s29c power and goals |
| Clock network | at most 20.0 mW | 15.47 mW | 27.27 mW | s29c power, `make clock-power` |
| Skew per fast domain and mode | at most 0.6 ns | 0.203 / 0.223 ns (clk_smp / clk_est) | 0.289 / 0.394 ns | c29 `make clocks`, final database |
| Insertion from the block pin, every mode | at most 3.0 ns | at most 2.518 ns | 2.626 ns | c29 `make clocks` |
| Skew drift, global route to final database | at most 0.08 ns per domain | -0.004 / +0.014 ns (clk_smp / clk_est) | 0.19 ns (clk_est, 1.0) | c29 `make clocks` |
| Placed cells, final | fewer than 42,872 | 42,657 | 42,872 | s29c placement (fill cells left out) |
| Setup, slow corner, 5% OCV, every mode | no violation | +0.246 ns, the bound on `rst_est_n` into the capture-mode recovery checks; +0.452 ns in func mode | +0.438 ns | s29c slack |
| Hold, slow and fast, every mode | no violation | +0.047 ns (capture, fast corner) | +0.054 ns | s29c slack |
| Clock slew at typical, port register skew | 150 ps; within 3% of the period or 500 ps of the mean arrival | 135 ps; 0.149 ns | 108 ps | s29c clocks |

`make signoff` exits 1 in c29 because the release run fails on mutants, and only there: every own check passed. It took 75 minutes at 8 threads. Commits after 150b22e up to c777c85 change documents and records only; release 2.1's commits follow.

<img src="runs/clock_trees.png" alt="Clock trees of run c29" width="480">

The clock trees of c29 ([runs/clock_trees.png](runs/clock_trees.png)): clk_smp red, clk_est blue, pclk green, scan_clk orange, leaf nets paler, gate copies' nets grey; tree buffers marked by size (`sg13g2_buf_2` yellow, `_4` white, `_8` violet, `_16` black).

Skew and insertion from the block pins through the controllers and the root switches, with the SRAM clock pins among the sinks (c29 `make clocks`, slow corner; the final database with extracted parasitics, wire capacitance 12% up):

| Mode | Domain | Clock | Sinks | Skew tree / global route / final (ns) | Insertion tree / global route / final (ns) |
|---|---|---|---|---|---|
| func | clk_smp | clk_smp | 2,161 | 0.187 / 0.207 / 0.203 | 1.967 / 2.031 / 1.826 |
| func | clk_est | clk_est | 2,683 | 0.194 / 0.209 / 0.223 | 2.253 / 2.322 / 2.049 |
| shift | clk_smp | scan_clk | 2,161 | 0.187 / 0.207 / 0.203 | 2.609 / 2.673 / 2.518 |
| shift | clk_est | scan_clk | 2,683 | 0.194 / 0.209 / 0.223 | 2.668 / 2.748 / 2.445 |
| capture | clk_smp | clk_smp | 2,161 | 0.187 / 0.207 / 0.203 | 2.390 / 2.446 / 2.240 |
| capture | clk_est | clk_est | 2,683 | 0.194 / 0.209 / 0.223 | 2.686 / 2.780 / 2.465 |

The other targets of the specification, all from c29 on commit 150b22e:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Refinement pass with threshold scan | at most 2,200 clk_est cycles | 2,088 at 24 taps | s29c bench and goals |
| First-pass CIR written after smp_eos | at most WINDOW_TAPS + 16 clk_smp cycles | 30 at 24 taps (38 at 32, 54 at 48) | c29 `make check-first-pass` |
| SRAM reads into their capture registers | no violation | at least +0.520 ns (segment bank 2); write hold at least +0.053 ns | c29 `make sram-paths` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over | s29c electrical |
| Static IR drop | 3% per rail | 0.079% (0.94 mV), fed where the chip's TopMetal2 straps cross the block's straps every 150 um | s29c ir |
| DRC, LVS, antennas, routing | clean | DRC clean, LVS clean, 0 antenna violations, 0 router markers | s29c |
| Outline | die at most 3,270,000 um² (locked goal) | 3,268,881 um² (2,206.08 x 1,481.76 um) | s29c goals |
| Starting utilization | 52% | 51.91% | c29 `make check-floorplan` (37 of 37) |
| Coverage | 90% of lines and branches | passes, 5 of 5 items (3 of 509 points left out, with reasons in the report) | s29c coverage |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 95% (19 of 20) | s29c, listed in signoff/pending |
| Scan | 8 chains, none across a domain | 8 chains of 115 to 726 flops shift with 0 errors on the final netlist, with the entry sequence; crossings 14 of 14 | c29 `make check-scan-shift`, s29c crossings |
| Four-state reset | no control output or clock root unknown after reset | none, with clk_smp running and with it stopped through the reset | c29 `make check-reset-x` |
| Unit benches | pass | every unit bench, and the controllers' testbench 22 of 22 runs | c29 `make unit` |
| Hand-off views | read back against the flat timing | every check of `make check-views` passes | c29 `make views` |
| GDS | repeatable | two streams of one DEF are equal byte for byte since the GDS is written without timestamps | trial e28 |

## Open

- Antennas: on c51's GDS one standard-cell gate, an input of `u_rst_est.u_bypass.u_gate`, reads a metal ratio of 201.7 against the kit's 200, within the 220 that `make antenna-gds` lets stand. The router's repair acts only on nets over 200 as its own check reads them, and that check read 188.52 on the likely net (`u_rst_est.stage2`); the cause of the difference was not traced, and no repair margin has been tried. The GDS check names a gate's cell and place, not its net. The abstract LEF gives the block's pins no antenna data (integration notes, Antennas). Releases before 3.4 were not checked on their GDS this way, except 3.3 (c48), which fails.
- Control mutants: 18 of 20 in c42, c39, c38 and c32, against 3.0's 19 of 20. Survivor 109 (`take = word_valid` in the front end) changes no port of the locked top bench. `make formal-take` proves it equivalent in the design, unbounded, with segment control, the polarity reader, the sequencer, the sample FIFO and the store writer in its cuts. The proof assumes that the sample FIFO is never written while full, which is not proved here, and that each reset is held for at least five clk_est edges. The front-end unit bench catches the mutant too (commit 09ecf46). The other survivors are 3.0's, with their causes in the 3.1 run record, Mutant survivors.
- The tree sizing takes the smallest size that meets 150 ps at the loads, and the late-branch rounds then grow the parents of each domain's latest leaf drivers; in c38 that left 110 `sg13g2_buf_16` at level 2 (c32: 65, 2.0: 9, 3.0: 120). The sizing session of 2.0 was not repeated.
- `u_rst_smp`'s reset trunk drives its loads at 0.316 ns at the slow corner, above the 0.30 ns sizing aim; every other level of every tree meets it.
- The detector's threshold product (56 registers, 139.7 uW estimated net) was left ungated because its slack figure includes a data path; its enable alone was not timed. The real-time correlator's gate (925 registers, 21% of the edges) is copied, not raised.
- `make rtl-compare` needs the repository's history (commit 471e943), so it runs in `make signoff` and not in CI. The same holds for `make check-reset-drop-before` and `make check-reset-drop-copy-before`, which were run on the mainline and are recorded in the 3.2 and 3.3 run records.
- The reset and drop cases leave three things unjudged. The held-frame case reads OVERRUN after `presetn`'s release without judging it, since `presetn` clears OVERRUN and its crossing while the dropped start is counted. It places `rst_smp_n` from the reference frame's record time, and at WINDOW_TAPS 24 it holds for leads of 46 to 53 clk_est cycles (48 is used). In the sub-case with `presetn` before a start word both RTLs accepted the start, so the branch for an ignored start has not run.
- The configuration copy's first load after `rst_smp_n` runs without the protection of a running copy: a `presetn` whose clear lands in the setup window of that load, on the fourth clk_smp edge after the release, can leave the next frame's copy part loaded. The window is one flop's setup and hold time and was not simulated. A runt at the copy's first load after an earlier `presetn` was worked by reading only (3.3 run record, Not checked or open).
- `apb_prdata`'s clock-to-output spread grew from 0.126 ns (c42) to 0.695 ns (c44), within its 2.5 ns budget, and was not traced. clk_smp's drift of +0.074 ns in c44 left 0.006 ns to the 0.08 ns allowance, and +0.051 ns in c51 leaves 0.029 ns; a second trim in the last func round (trial t43) would add margin but has not been built to GDS.
- The early-branch step of the first func ECO round only makes tree buffers smaller, down to `sg13g2_buf_4`, and only above the earliest sink. No padding is added on the routed database.
- The post-route clock trim removes padding only. A late branch without padding above it cannot be trimmed.
- `fce_reset_mux` is kept out of the mutant draw: the mutant drawn there changes no output, and the command's proof cuts kit cells out. The bypass's hazard freedom rests on the test-exit hold check alone, which passes on c38's and c32's final netlists and fails on c30's.
- The sign-off crossings check needs a database, so it runs on the placed database before the tree stage and on the final one, not on the bare synthesized netlist.
- Release 2.0 alone keeps its mutant score of 25 of 30 with the 2.0 bench.
- A runt on an SRAM clock pin at a test exit is a physical question that no simulation here can settle.
- The bench finds the point from which a segment is owed a record at clk_smp edge 9 after the start word (K = 24) and accepts edges 3 to 16; the upper bound is the bench's margin, not a figure of the specification. Between edge 40 and the last word, resets fall only at words 300, 2,048 and 3,900.
- The `reset_smp` run now simulates 5.0 ms (its watchdog 6.5 ms), and the bench's 12 runs take about 17 s of simulation.
- Clock slew at the sinks is 136.11 ps at typical in c38 (136.52 ps in c32) against 150 ps (108 ps in 1.1), since the gate copies drive up to six registers and the tree buffers are sized to 150 ps at the slow corner.
- The estimate of the gate cells' power reads 3.70 mW against the sign-off figure of 4.45 mW in c38, as in c32 (3.29 against 4.59 mW in c31), since their latches see every edge. The tree buffers agree within 0.01 mW.
- Placed size is 40,579 cells in 3.1.1 (41,002 in 3.1, 43,043 in 3.0, 42,589 in 2.1) against the plan's estimate of 31,000; the correlators and the detector are larger than planned ([runs/window_taps.rst](runs/window_taps.rst)).
- The bench's threshold-boundary cases cover pass 0 only.
- The DRC deck checks neither density nor the SRAMs' interiors, and the release run leaves the kit's extra rules out above 10,000 cells. Equivalence and the RTL comparison hold `scan_en` and `scan_mode` at 0, so the scan paths rest on the project's scan shift check. No chip-level placement or routing was tried with the abstract.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests, the unit benches (the controllers' testbench with the root switches among them), `signoff run signoff/fornacite_ce.toml --only lock,design,bench`, the formal proofs for control mutant 109, the reset and drop cases at the ports, the mutants and coverage, the flow through placement repair on the full design, the floorplan and scan target check, the demos of the two antenna checks (each must fail on its bad input), `signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make cases` | writes tests/cases/ from the reference model (generated files, committed) |
| `make check` | model tests, unit benches, the bench at other window sizes, first-pass latency, the mutant 109 proofs, the reset and drop cases |
| `make check-reset-drop` | the block's own testbench (`tb/reset_drop_tb.sv`) at WINDOW_TAPS 24 and 48: `presetn` just after a start word, a held frame whose CIR store B exchange `presetn` cuts while a new segment follows `rst_smp_n`, drops on consecutive clk_smp cycles, `presetn` while a frame is in flight with EN set again before it ends, and a configuration written while clk_smp is stopped, each against a reference frame; `make check-reset-drop-before` runs it on the RTL of 91b3beb (release 3.1.2) and passes only when the first three cases fail there, and `make check-reset-drop-copy-before` on the RTL of ff469e2 (release 3.2), passing only when the last two fail there (both need the repository's history) |
| `make check-exit-hold`, `make check-exit-hold-demo` | the final netlist with each reset pin held low and `scan_mode` at 0, 1 and falling: every flop's reset, every clock gate latch's enable held at one level and every SRAM port's enable held low; the demo ties the configuration gate's enable to `smp_valid` and passes only when the check fails |
| `make placed` | synthesis, floorplan, scan swap, grid, placement, repair (build/flow/) |
| `make gds` | the whole flow to the final database, netlist and GDS, with the four ECO rounds on the routed database (func, shift, capture, func) |
| `make signoff` | `make gds`, then every sign-off check with `--record`, then the release run at the release bars (`--release`, once the recorded run has ended) beside the own checks: first-pass latency, unit benches with the controllers' hand-overs, scan shift with the entry sequence and four-state reset (clk_smp running and stopped) on the final netlist, skew and insertion, floorplan and utilization, views, SRAM paths, clock power by part, wire capacitance per layer, reset paths by mode at global route and on the final database, reset buffers by net, the reset tree picture, raised gate enables, the power split by unit and kind, the configuration copy's reset race, the lockstep comparison with 3.0's RTL, the SRAM antenna diodes, and the kit's antenna rules on the GDS (beside the recorded run) |
| `make views` | hand-off views in build/views/: GDS, abstract LEF, final netlist, Liberty model and SPEF for the slow, typical and fast corners (each from its own session), SDC for each mode; then `make check-views` reads each back and compares the models' arcs with the flat timing |
| `make reset-paths` | worst recovery and removal through each reset's distribution, one session a mode, at global route and on the final database, failing below +1.0 ns recovery or 0 ns removal |
| `make reset-buffers`, `make reset-picture` | the final netlist's reset buffers by net and cell; a picture of the reset trees |
| `make reset-paths-demo` | the reset path check on a bad input: the globally routed database with every reset tree buffer swapped to `sg13g2_buf_1`; passes only when the check fails there |
| `make reset-changes` | reset buffers added, resized and removed at each step from global route to the final database (`scripts/reset_changes.sh`, which also reads other releases' databases) |
| `make raised-gates` | each raised clock gate's enable setup in func and capture at the tree stage and at global route, failing below +0.3 ns at global route or on an untimed enable; `make raised-gates-demo` shows it failing with one enable unconnected |
| `make power-split` | the sign-off power check's instance table by unit and kind: SRAMs by instance, gated and ungated registers by domain, gate copies by gate, tree and padding buffers (`scripts/power_split.py`, exact to the report total) |
| `make rtl-compare` | every bench run with release 3.0's RTL (commit 471e943, modules renamed) bound beside the design on the same inputs, every output port compared at every clock edge; `make rtl-compare-demo` shows it failing on a reference with one changed load condition |
| `make clocks` | skew and insertion per fast domain and mode at the tree stage, after global route and on the final database, failing on a tree-stage skew over 0.30 ns, an insertion over 2.80 ns at the tree stage or 2.92 ns at global route, or a drift over 0.08 ns from global route to final (a drift miss stands only while signoff/pending names skew-drift); `make clocks-demo` shows it failing on a report without a row and on one with every final skew 0.5 ns higher |
| `make formal-take` | unbounded proofs (SymbiYosys) that control mutant 109 gives the front end's outputs in every cycle within segment control, and that the sequencer's frame done toggle keeps the relation that this assumes; `make formal-take-demo` runs them on four broken copies and passes only when each proof fails |
| `make sram-paths` | each SRAM's worst read, write and hold path on the final database |
| `make sram-diodes`, `make sram-diodes-demo` | every SRAM input and every gate that an SRAM output drives has an antenna diode on its net within 30 um in the final database (`scripts/check_macro_diodes.tcl`); the demo passes only when the check fails on the placed database, which has no diodes yet |
| `make antenna-gds`, `make antenna-gds-demo` | the kit's antenna rules on the final GDS with the SRAMs' own metal and gates, each diffusion counted only from the layer that joins it (`scripts/antenna_gds.sh` makes a run-time copy of the kit's deck with that change; about 10 minutes at 4 threads); a metal ratio over 200 and up to 220 stands and is listed, above 220 or any other antenna item fails; the demo passes only when the check fails on a drawn gate at a ratio of 249 |
| `make copy-race`, `make copy-race-demo` | at each corner in a session of its own, `presetn`'s latest path through `copy_open` to the next frame's configuration copy against its earliest change at the shadow's inputs, with the reset arcs followed, failing when that copy may stop later than one clk_smp period less 0.5 ns after the change; the demo passes only when the check fails at a 0.6 ns period |
| `make gate-activity` | each clock gate's enabled share on the workload run, and the registers behind it |
| `make clock-power` | clock network power by part: estimates at the tree stage, global route and final, and the sign-off figure from the power check's instance table |
| `make wire-capacitance` | the extraction's wire capacitance per layer against the estimates', and the clock nets' estimate at global route against their extraction |
| `make pictures` | pictures of the placed and final layouts, of the clock trees and of the reset trees |
| `make feed-points` | writes the IR feed points of signoff/fornacite_ce.power.toml from the routed layout (generated, committed) |

Two scripts stand outside the build and CI. `scripts/gating_candidates.sh` ranks clock gating candidates on the RTL of release 3.0 and runs in a checkout of commit 4d0a901 with `LAYOUT_BUILD` set to 3.0's build folder (run record "Release 3.1: register clock gating candidates"), and `scripts/cell_classes.py` compares two final netlists' cells by class (it ran on c31's and c32's for the 3.1 run record). The ECO trees of releases 1.1 and 2.1 live at their release commits (ba51626 and d91ea5b), and no later release uses an ECO or a metal change outside the flow's own ECO rounds.

`make` rebuilds every result under build/ from the committed files, and redoes a stage when the content of its sources changes. build/ may be a link to a cache folder.

Tools: the installed `signoff` command is the project's sign-off and is required; only its SIGNOFF PASS signs the block off. The flow uses Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, SymbiYosys with ABC and Yices (the formal proofs), Python 3 with numpy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow platform files under `$FLOW_HOME`.
