# Fornacite-CE

Fornacite-CE is the clipping-aware STS channel estimator of the 802.15.4z secure-ranging chip. It takes the 499.2 MS/s ADC stream as four complex 4-bit samples per 124.8 MHz clock, correlates the frame's 2,048-pulse STS segment against the secure element's polarities in real time, stores the segment in eight SRAMs, and refines the channel impulse response in up to three passes that lower the weights of clipped samples behind sidelobe artifacts. The CIR and a result record go to the ranging processor and to an APB window. The block is one flat level, `fornacite_ce`, on IHP SG13G2 with ten SRAM macros, three functional clocks (clk_smp, clk_est, pclk), full scan through two on-chip clock controllers, and three modes (func, shift, capture).

<img src="runs/layout_final.png" alt="Final layout of run r25c" width="480">

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and record in [doc/interface.rst](doc/interface.rst), what the chip must provide in [doc/integration.rst](doc/integration.rst), the plan's review in [doc/design_review.rst](doc/design_review.rst), and the run records in [runs/](runs/).

## Status

The block is not signed off. Its last full sign-off, run s25c, ends `SIGNOFF OPEN`: 28 checks pass, lock and goals among them, and only the mutant score stands open (25 of 30 caught against a bar of 26), listed in signoff/pending. Every own check passed in the same run. Three attempts at the mutant bar are recorded in [runs/mutants.rst](runs/mutants.rst); the survivors cannot be shown at the ports within the specification, and the bar stays missed.

Run s25c is `make signoff` on a clean checkout of commit 7e24f01 placed beside the lock, with empty build and home folders. It rebuilt the layout (run r25c) from synthesis to GDS and ran the sign-off command and the own checks ([runs/signoff.rst](runs/signoff.rst), [runs/clock_trees.rst](runs/clock_trees.rst)).

Release 1.1 adds glitch-free root switches as an ECO on 1.0's layout (section Release 1.1 below). Its configuration, signoff/fornacite_ce_eco1.toml, ends `SIGNOFF OPEN` in run s26e (29 checks pass, frozen and goals among them, and only mutants is open), with the same mutant row open.

The block is one level, so its flat timing is its own. Sign-off times the whole flat layout, macros by their Liberty, and no partition view enters it.

RTL freeze: the RTL of commit 6bd80f4, unchanged since then, is frozen. A later RTL change needs a reason from a report, a review or a failing test. The outline at 52% starting utilization, a die of 2,204.64 x 1,481.76 um (3,266,747 um²), is a locked goal since the freeze (at most 3,270,000 um²).

## Release

Release 1.0 is the layout of commit 7e24f01, built by run r25c and judged by sign-off run s25c and by the release run s25r (`signoff run signoff/fornacite_ce.toml --release` on the same build, [runs/release.rst](runs/release.rst)). Commits after 7e24f01 change only documents and run records, so a clean checkout of the release commit rebuilds the same layout with `make signoff`, and `make views` writes its hand-off views ([runs/views.rst](runs/views.rst)).

The release run ends `SIGNOFF FAIL` with 29 checks passed and mutants failed, since the release bars hold no pending row open; s25c ends `SIGNOFF OPEN` with the same single miss. What is signed off: nothing, since only `SIGNOFF PASS` signs the block off. What passes: every sign-off check but mutants, at the specification's targets, and every own check. What is open is listed below with its best figure and cause.

## Release 1.1

Release 1.1 is release 1.0 with a glitch-free switch at each of the three clock roots, added as a functional ECO on 1.0's routed final database (specification, "Root switches"; [runs/eco1.rst](runs/eco1.rst)). Release 1.0 chose each root with a plain multiplexer on `scan_mode`, which cuts a pulse when `scan_mode` changes while a functional clock runs, so its integration notes asked the chip to stop its clocks around every change. With 1.1 the chip keeps its clocks running and applies the entry and exit sequences of the integration notes. The frozen RTL and the 1.0 flow are unchanged, and `make gds` still rebuilds 1.0. The RTL and testbench changes are patches in eco/, applied by make to a copy under build/eco/tree, and the ECO is scripted in eco/ with its own sign-off configuration, signoff/fornacite_ce_eco1.toml (level `fornacite_ce_eco1`), which includes the same locked limits and names 1.0's final database as its frozen start. The hand-off views of both releases come from the same script, and their abstract leaves the keep-out open on Metal1 to Metal3.

Run c26 is `make signoff` on a clean checkout of commit 0c51bba placed beside the lock, with an empty home folder and THREADS=8. Its build folder started as a copy of r25c's, so 1.0's layout was taken as the clean run r25c made it and not rebuilt (every stage found its inputs unchanged). c26 signed off 1.0 again (s26c, `SIGNOFF OPEN`, 28 passed, the same figures as s25c) and ran 1.0's own checks, all passing. It built the ECO (e26c), whose DEF and netlist equal those of the working build. Its first run of the 1.1 configuration failed on every check that reads the patched RTL, because make did not build the patched copy before the sign-off. Commit 80c5898 adds that dependency, and in the same checkout at 80c5898 the patched copy was built (`make eco-synth`) and the 1.1 configuration run whole with `--record` (s26e) and at the release bars (s26r). The ECO's own checks ran in c26: `make eco-unit`, `eco-check-scan-shift`, `eco-check-reset-x` and `eco-clocks` within `make signoff`, then `make eco-timing eco-views` by hand once `make signoff` had been stopped for the reruns.

| Target | Requirement | Measured on 1.1 | Run |
|---|---|---|---|
| Root switches glitch-free with every clock running | no cut pulse, no edge without a source edge, at every `scan_mode` change | 22 of 22 controllers' testbench runs pass on the patched RTL, 103,064 root edges traced; the same testbench fails 9 of 22 on 1.0 | c26 `make eco-unit`, 0c51bba |
| Entry and exit sequences | entry pulses reach no chain; first root edge after exit at full width | as required, in the controllers' testbench; wrong entries (scan_en low, pclk stopped) and early exits are flagged | c26 `make eco-unit` |
| Sign-off of the 1.1 configuration | SIGNOFF PASS, or OPEN with 1.0's rows only | `SIGNOFF OPEN`, 29 passed, only mutants open (s26e); the release run s26r ends `SIGNOFF FAIL` on mutants and on record, because it ran beside s26e before s26e had written `synth_cells` to runs/signoff.csv | s26e, s26r |
| Frozen | ports, pins, pin order, outline and placement kept; no cell of 1.0 moved, removed or resized | 0 changes on all five items; 0 moved, 0 removed, 0 resized, 37 added (goal at most 60), 71 nets with changed wires | s26e frozen and goals |
| Equivalence and RTL comparison | against the patched RTL | both pass (functional mode, scan held at 0) | s26e |
| Setup, slow corner, every mode | no violation | +0.438 ns (func, clk_est, as in 1.0); +0.308 ns, the bound on `rst_est_n` into the capture-mode recovery checks (1.0: +0.364) | s26e slack |
| Hold, slow and fast | no violation | +0.054 ns (as in 1.0); worst switch endpoint +0.097 ns | s26e slack; e26c `make eco-timing` |
| Gating checks of the six switch gates | timed in every mode | all positive, at least +0.114 ns hold at fast | e26c `make eco-timing` |
| Skew and insertion through the switch | skew at most 0.6 ns, insertion at most 3.0 ns; the switch may add 0.45 ns | skew 0.289 ns (clk_smp) and 0.394 ns (clk_est), unchanged; insertion at most 2.626 ns, at most 0.290 ns above 1.0 | e26c `make eco-clocks` |
| Scan shift through every chain with the entry sequence | 0 errors | 8 chains of 115 to 726 flops, 0 errors, on the ECO's netlist | c26 `make eco-check-scan-shift` |
| Four-state reset, clk_smp running and stopped | no control output or clock root unknown after reset | both cases pass on the ECO's netlist | c26 `make eco-check-reset-x` |
| Abstract keep-out | open on Metal1 to Metal3 | open over the keep-out with its halo and down to the south edge; the check fails on the earlier abstract | c26 `make eco-views` and `make views` |
| Mutants | 85% of 30, 70% of 20 | 83.3% (25 of 30), 95% (19 of 20), the survivors of 1.0 | s26e, listed in signoff/pending |

Skew and insertion of the ECO's final database (e26c, `make eco-clocks`), from the block pins through the switch, against 1.0's:

| Mode | Domain | Clock | Skew (ns) | Insertion 1.1 (ns) | Insertion 1.0 (ns) |
|---|---|---|---|---|---|
| func | clk_smp | clk_smp | 0.289 | 2.039 | 1.869 |
| func | clk_est | clk_est | 0.394 | 2.192 | 2.025 |
| shift | clk_smp | scan_clk | 0.289 | 2.452 | 2.180 |
| shift | clk_est | scan_clk | 0.394 | 2.596 | 2.324 |
| capture | clk_smp | clk_smp | 0.289 | 2.459 | 2.169 |
| capture | clk_est | clk_est | 0.394 | 2.626 | 2.341 |


## Targets and results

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

It runs the model's tests, `signoff run signoff/fornacite_ce.toml --only lock,design,bench`, the mutants and coverage, the flow through placement repair on the full design, the floorplan and scan target check, and `signoff run --early` on the placed database. It also applies the 1.1 patches to a copy of the tree and runs the controllers' testbench and `signoff run signoff/fornacite_ce_eco1.toml --only lock,design,bench` on the patched RTL. Other targets:

| Target | What it does |
|---|---|
| `make cases` | writes tests/cases/ from the reference model (generated files, committed) |
| `make check` | model tests, unit benches, the bench at other window sizes, first-pass latency |
| `make placed` | synthesis, floorplan, scan swap, grid, placement, repair (build/flow/) |
| `make gds` | the whole flow to the final database, netlist and GDS, with the three ECO rounds on the routed database |
| `make signoff` | `make gds`, then every sign-off check with `--record`, then the own checks, and `make eco-signoff` after them. The 1.0 own checks are: first-pass latency, unit benches with the controllers' hand-overs, scan shift and four-state reset (clk_smp running and stopped) on the final netlist, skew and insertion, floorplan and utilization, views |
| `make views` | hand-off views in build/views/: GDS, abstract LEF, final netlist, Liberty model and SPEF for the slow, typical and fast corners (each from its own session), SDC for each mode; then `make check-views` reads each back and compares the models' arcs with the flat timing |
| `make eco-gds` | the 1.1 ECO from 1.0's final database: insert, place, repair per mode, reroute, final database, netlist and GDS (build/eco/flow/) |
| `make eco-signoff` | the 1.1 configuration whole with `--record` and at the release bars, then its own checks: controllers' testbench, scan shift and four-state reset on the ECO's netlist, clock report, switch timing and views |
| `make eco-unit`, `make eco-bench` | the controllers' testbench and the top testbench on the patched RTL |
| `make clocks` | skew and insertion per fast domain and mode at the tree stage, after global route and on the final database |
| `make sram-paths` | each SRAM's worst read, write and hold path on the final database |
| `make feed-points` | writes the IR feed points of signoff/fornacite_ce.power.toml from the routed layout (generated, committed) |

`make` rebuilds every result under build/ from the committed files, and redoes a stage when the content of its sources changes. build/ may be a link to a cache folder.

Tools: the installed `signoff` command is the project's sign-off and is required; only its SIGNOFF PASS signs the block off. The flow uses Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow platform files under `$FLOW_HOME`.
