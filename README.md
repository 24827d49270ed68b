# Fornacite-CE

Fornacite-CE is the clipping-aware STS channel estimator of the 802.15.4z secure-ranging chip. It takes the 499.2 MS/s ADC stream as four complex 4-bit samples per 124.8 MHz clock, correlates the frame's 2,048-pulse STS segment against the secure element's polarities in real time, stores the segment in eight SRAMs, and refines the channel impulse response in up to three passes that lower the weights of clipped samples behind sidelobe artifacts. The CIR and a result record go to the ranging processor and to an APB window. The block is one flat level, `fornacite_ce`, on IHP SG13G2 with ten SRAM macros, three functional clocks (clk_smp, clk_est, pclk), full scan through two on-chip clock controllers, and three modes (func, shift, capture).

<img src="runs/layout_final.png" alt="Final layout of run r25c" width="480">

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and record in [doc/interface.rst](doc/interface.rst), what the chip must provide in [doc/integration.rst](doc/integration.rst), the plan's review in [doc/design_review.rst](doc/design_review.rst), and the run records in [runs/](runs/).

## Status

The block is not signed off. The mainline now holds release 1.1's design: the glitch-free root switches (specification, "Root switches") are part of the RTL, and the top testbench is the 1.1 bench, which the lock holds. Release 2.0 re-implements this design with its clock network rebuilt for power (specification, "Clocking"); until its sign-off run lands, the figures below are those of releases 1.0 and 1.1.

The block is one level, so its flat timing is its own. Sign-off times the whole flat layout, macros by their Liberty, and no partition view enters it.

RTL freeze: the RTL of commit 6bd80f4 was frozen for release 1.0. Release 1.1 changed it once, for the root switches (specification, "Root switches"; design review rows E1 to E6), and that is the RTL of the mainline. A later RTL change needs a reason from a report, a review or a failing test. The outline at 52% starting utilization, a die of 2,204.64 x 1,481.76 um (3,266,747 um²), is a locked goal since the freeze (at most 3,270,000 um²).

## Releases

| Release | Design | Rebuilt by | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | the layout of commit 7e24f01 | `make signoff` in a checkout of 7e24f01 | s25c `SIGNOFF OPEN` (28 passed, mutants open); release run s25r `SIGNOFF FAIL` on mutants alone | [runs/release.rst](runs/release.rst) |
| 1.1 | 1.0 with the root switches, as a functional ECO on 1.0's routed database, from commit ba51626 | `make signoff` in a checkout of ba51626 (rebuilds 1.0, then the ECO) | s26e `SIGNOFF OPEN` (29 passed, mutants open); release run s26r `SIGNOFF FAIL` on mutants and record | [runs/eco1.rst](runs/eco1.rst) |
| 2.0 | the 1.1 RTL, implemented afresh with its clock network rebuilt for power | `make signoff` on the mainline | not yet run | |

The lock now holds the 1.1 top testbench. The release commits of 1.0 and 1.1 carry their own benches (1.0's enters test mode without the entry sequence), so beside the current lock their lock check fails, and only that check: their other results stand as recorded. Release 1.1's ECO tree (patches, ECO scripts, its constraints and its sign-off configuration) lives at its release commit only; the mainline builds the merged design with the flow.

Release 1.0 chose each root with a plain multiplexer on `scan_mode`, which cuts a pulse when `scan_mode` changes while a functional clock runs, so its integration notes asked the chip to stop its clocks around every change. From 1.1 on, the chip keeps its clocks running and applies the entry and exit sequences of the integration notes.

## Targets and results of release 1.0

These are the figures of release 1.0 (runs r25c and s25c on commit 7e24f01). Release 1.1's figures are in [runs/eco1.rst](runs/eco1.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Refinement pass with threshold scan | at most 2,200 clk_est cycles | 2,088 at 24 taps (2,095 at 32, 2,114 at 48) | s25c bench and goals, 7e24f01; other sizes `make check-bench-sizes` on ae31a56 |
| First-pass CIR written after smp_eos | at most WINDOW_TAPS + 16 clk_smp cycles | 30 at 24 taps (38 at 32, 54 at 48) | s25c `make check-first-pass`, 7e24f01 |
| Setup at slow corner, 5% OCV, extracted parasitics, every mode | no violation | +0.438 ns (read pipeline, func and capture); +0.364 ns recovery of `rst_est_n` in capture mode | s25c, 7e24f01 |
| Hold at slow and fast, every mode | no violation | +0.054 ns (SRAM data input, fast corner) | s25c, 7e24f01 |
| SRAM reads into their capture registers | no violation | at least +0.515 ns (segment bank 1), against +0.014 ns in r24c | r25c `make sram-paths`, 7e24f01 |
| Clock skew and insertion per fast domain and mode | at most 0.6 ns and 3.0 ns | skew 0.289 ns (clk_smp), 0.394 ns (clk_est); insertion at most 2.341 ns | r25c final database, `make clocks`, 7e24f01 |
| Clock slew at typical, port register skew | 150 ps; within 3% of the period or 500 ps of the mean arrival (a block with macros) | 106 ps; 0.131 ns (clk_est) | s25c clocks, 7e24f01 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over | s25c electrical, 7e24f01 |
| Static IR drop | 3% per rail | 0.077% VDD, 0.091% VSS, fed where the chip's TopMetal2 straps cross the block's straps every 150 um | s25c ir, 7e24f01 |
| Power, workload run at the sign-off periods | none set | 58.46 mW at typical, of which the clock network 27.31 mW (46.7%) | s25c power, 7e24f01; `scripts/clock_power.py` |
| DRC, LVS, antennas | clean | DRC clean (862 rules), LVS clean, 0 antenna violations, 0 router markers | s25c, 7e24f01 |
| Outline | die at most 3,270,000 um² (locked goal) | 3,266,747 um² | s25c goals, 7e24f01 |
| Starting utilization | 52% | 51.89% | r25c `make check-floorplan` (37 of 37), 7e24f01 |
| Placed cells | about 31,000 (estimate) | 38,607 after placement repair, 42,835 final with clock trees and antenna diodes; 33,283 synthesized | r25c and s25c placement, 7e24f01 |
| Coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | s25c coverage, 7e24f01 |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 95% (19 of 20) | s25c, 7e24f01, listed in signoff/pending |
| Scan | 8 chains, none across a domain | 8 chains of 115 to 726 flops shift with 0 errors on the final netlist; crossings check clean | s25c `make check-scan-shift` and crossings, 7e24f01 |
| Four-state reset | no control output unknown after reset | none unknown from 61 ns after the release with clk_smp running, nor after clk_smp starts when it was stopped through the reset | s25c `make check-reset-x`, 7e24f01 |

Skew and insertion from the block pins through the controllers, with the SRAM clock pins among the sinks, on the final database of r25c (`make clocks`, slow corner, extracted parasitics with the wire capacitance 12% up):

| Mode | Domain | Clock | Sinks | Earliest (ns) | Latest (ns) | Skew (ns) | Insertion (ns) |
|---|---|---|---|---|---|---|---|
| func | clk_smp | clk_smp | 2,161 | 1.580 | 1.869 | 0.289 | 1.869 |
| func | clk_est | clk_est | 2,683 | 1.630 | 2.025 | 0.394 | 2.025 |
| shift | clk_smp | scan_clk | 2,161 | 1.890 | 2.180 | 0.289 | 2.180 |
| shift | clk_est | scan_clk | 2,683 | 1.930 | 2.324 | 0.394 | 2.324 |
| capture | clk_smp | clk_smp | 2,161 | 1.880 | 2.169 | 0.289 | 2.169 |
| capture | clk_est | clk_est | 2,683 | 1.946 | 2.341 | 0.394 | 2.341 |

The sinks are the register and SRAM clock pins below each controller's root multiplexer. A gate copy's registers count as its sinks, and the gates themselves do not.

## Open

- Mutants: 25 of 30 caught against a bar of 26 (control 19 of 20), after three attempts. Survivors 1, 17, 19, 31 and control 91 cannot be shown at the ports within the specification, and survivor 11 only moves `sts_ready` by one cycle that the interface note leaves free. signoff/pending gives the cause of each.
- Release 1.0's root multiplexers switch without synchronization, so with 1.0 a change of `scan_mode` while a functional clock runs can cut a pulse, and its chip must stop the functional clocks around each change. Release 1.1 fixes this with the root switches. The 1.1 ECO added a hold on the chip's tester: `scan_mode` may fall only after scan_clk has been low for 10.5 ns, since a root whose domain is in reset opens at once.
- clk_est skew still grows from 0.206 ns after global route to 0.394 ns on the final database. The extraction gives the Metal5 clock trunks about 1.8 times the capacitance that the estimates use; calibrating the estimates' layer capacitance is the next flow change ([runs/clock_trees.rst](runs/clock_trees.rst)).
- The flow's own tree builder could not serve these trees (skew 0.98 and 0.75 ns, insertion 3.48 ns at the tree stage), so the trees remain the flow's own construction.
- Placed size is 42,835 cells at the smallest window (24 taps), over the planned 31,000. The correlators and the detector are larger than the plan's estimate, and the clock trees add 1,388 clock gate copies and 138 padding buffers ([runs/window_taps.rst](runs/window_taps.rst)).
- `apb_prdata` for CIR window reads comes from the CIR store B capture register through a 2:1 multiplexer, not straight from one flop as the plan asks of every output, and its earliest clock-to-output lies up to 3.2 ns before the timing model's single arc. Since the SRAM read registers moved beside their pins, its latest clock-to-output is 5.26 ns at the slow corner (2.94 ns in r24c), within the 9.4 ns output budget.
- A second `rst_smp_n` while an aborted frame's record waits on `res_ready` can lose one ABORTED record (the sequencer keeps one pending start).
- The bench's threshold-boundary cases use a mostly silent segment, since only there can THR_SCALE put T within one of a tap's power, and only pass 0 sits at the boundary. The resets with clk_smp stopped (run `reset_stopped`) ran on the RTL, in the four-state simulation and in sign-off's gate-level runs on the synthesized and final netlists (s25c gatesim, 24 of 24 items, from three random starts and from all ones).
- The DRC deck does not check density and does not look inside the kit's SRAMs. Equivalence and the RTL comparison hold scan_en and scan_mode at 0, so the scan paths rest on the project's scan shift check. The abstracts of both releases now leave the keep-out open on Metal1 to Metal3; no chip-level placement or routing was tried with them.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests, the unit benches (the controllers' testbench with the root switches among them), `signoff run signoff/fornacite_ce.toml --only lock,design,bench`, the mutants and coverage, the flow through placement repair on the full design, the floorplan and scan target check, and `signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make cases` | writes tests/cases/ from the reference model (generated files, committed) |
| `make check` | model tests, unit benches, the bench at other window sizes, first-pass latency |
| `make placed` | synthesis, floorplan, scan swap, grid, placement, repair (build/flow/) |
| `make gds` | the whole flow to the final database, netlist and GDS, with the three ECO rounds on the routed database |
| `make signoff` | `make gds`, then every sign-off check with `--record`, then the release run at the release bars (`--release`, once the recorded run has ended) beside the own checks: first-pass latency, unit benches with the controllers' hand-overs, scan shift with the entry sequence and four-state reset (clk_smp running and stopped) on the final netlist, skew and insertion, floorplan and utilization, views, SRAM paths |
| `make views` | hand-off views in build/views/: GDS, abstract LEF, final netlist, Liberty model and SPEF for the slow, typical and fast corners (each from its own session), SDC for each mode; then `make check-views` reads each back and compares the models' arcs with the flat timing |
| `make clocks` | skew and insertion per fast domain and mode at the tree stage, after global route and on the final database |
| `make sram-paths` | each SRAM's worst read, write and hold path on the final database |
| `make feed-points` | writes the IR feed points of signoff/fornacite_ce.power.toml from the routed layout (generated, committed) |

`make` rebuilds every result under build/ from the committed files, and redoes a stage when the content of its sources changes. build/ may be a link to a cache folder.

Tools: the installed `signoff` command is the project's sign-off and is required; only its SIGNOFF PASS signs the block off. The flow uses Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow platform files under `$FLOW_HOME`.
