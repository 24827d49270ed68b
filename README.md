# Fornacite-CE

Fornacite-CE is the clipping-aware STS channel estimator of the 802.15.4z secure-ranging chip. It takes the 499.2 MS/s ADC stream as four complex 4-bit samples per 124.8 MHz clock, correlates the frame's 2,048-pulse STS segment against the secure element's polarities in real time, stores the segment in eight SRAMs, and refines the channel impulse response in up to three passes that lower the weights of clipped samples behind sidelobe artifacts. The CIR and a result record go to the ranging processor and to an APB window. The block is one flat level, `fornacite_ce`, on IHP SG13G2 with ten SRAM macros, three functional clocks (clk_smp, clk_est, pclk), full scan through two on-chip clock controllers, and three modes (func, shift, capture).

![Final layout](runs/layout_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and record in [doc/interface.rst](doc/interface.rst), what the chip must provide in [doc/integration.rst](doc/integration.rst), the plan's review in [doc/design_review.rst](doc/design_review.rst), and the run records in [runs/](runs/).

## Status

The block is not signed off. The last full sign-off, run s24c, ends `SIGNOFF OPEN`: 27 checks pass and the mutant score (25 of 30 against a bar of 26) stands open in signoff/pending. It was made by `make signoff` on a clean checkout of commit daf84e2, which rebuilt the layout (run r24c) from synthesis to GDS ([runs/closure.rst](runs/closure.rst), [runs/signoff.rst](runs/signoff.rst)). A second `make signoff` on a clean checkout of commit 6e57a16 (run s24d) rebuilt the same layout, gave the same sign-off figures, and passed every own check, so that target ends with exit 0.

The block is one level, so its flat timing is its own. Sign-off times the whole flat layout, macros by their Liberty, and no partition view enters it.

RTL freeze: the RTL of commit 6bd80f4, unchanged since then, is frozen. A later RTL change needs a reason from a report, a review or a failing test.

The outline at 52% starting utilization is a die of 2,204.64 x 1,481.76 um (3.267 mm²) and a core of 2,184.48 x 1,459.08 um (3.187 mm²), from 565,995 um² of cells after the scan swap (480,312 um² synthesized), 1,076,342 um² of macros and a 150 x 150 um keep-out (run r24c floorplan).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Refinement pass with threshold scan | at most 2,200 clk_est cycles | 2,088 at 24 taps (2,095 at 32, 2,114 at 48) | s24c bench; `make check-bench-sizes` on ae31a56 |
| First-pass CIR written after smp_eos | at most WINDOW_TAPS + 16 clk_smp cycles | 30 at 24 taps (38 at 32, 54 at 48) | r24c, `make check-first-pass` |
| Setup at slow corner, 5% OCV, extracted parasitics, every mode | no violation | +0.014 ns (SRAM read into its capture register, func and capture) | s24c |
| Hold at slow and fast, every mode | no violation | +0.050 ns (SRAM data input, fast corner) | s24c |
| Clock skew and insertion per fast domain and mode | at most 0.6 ns and 3.0 ns | skew 0.266 ns (clk_smp), 0.520 ns (clk_est); insertion at most 2.522 ns | r24c final database, `make clocks` |
| Clock slew at typical, port register skew | 150 ps; within 3% of the period or 500 ps of the mean arrival (a block with macros) | 104 ps; 0.149 ns (clk_est) | s24c clocks |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over | s24c electrical |
| Static IR drop | 3% per rail | 0.107% VDD, 0.098% VSS, fed where the chip's TopMetal2 straps cross the block's straps every 150 um | s24c ir |
| Power, workload run at the sign-off periods | none set | 70.3 mW at typical | s24c power |
| DRC, LVS, antennas | clean | DRC clean (862 rules), LVS clean, 0 antenna violations, 0 router markers | s24c |
| Starting utilization | 52% | 51.89% | r24c, `make check-floorplan` (37 of 37) |
| Placed cells | about 31,000 (estimate) | 38,799 after placement repair, 47,171 final with clock trees and 408 antenna diodes; 33,283 synthesized | r24c |
| Coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | s24c coverage |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 95% (19 of 20) | s24c, listed in signoff/pending |
| Scan | 8 chains, none across a domain | 8 chains of 115 to 726 flops shift with 0 errors on the final netlist; crossings check clean | s24d `make check-scan-shift`; s24c crossings |
| Four-state reset | no control output unknown after reset | none unknown from 61 ns after the release to the end of the run | r24c and s24d, `make check-reset-x` |

## Open

- Mutants: 25 of 30 caught against a bar of 26. The five survivors change nothing seen at the ports within the specification, and signoff/pending gives the reason for each. Survivor 31 changes a square only for Q magnitudes of 16,384 and more, and the weight table keeps every tap at 14,336 or less, so no bench input reaches it.
- Setup margin is thin: +0.014 ns at the slow corner, on the SRAM read into its capture register. The capture registers sit up to three wire buffers from their SRAM pins, and the SRAM hold delay cells sit on register outputs that also feed logic. A trial that placed the capture registers beside their pins is described in [runs/closure.rst](runs/closure.rst) and was not kept.
- clk_est skew on the final database is 0.520 ns against 0.6 ns, wider than the 0.284 ns at the tree stage.
- Placed size is 47,171 cells at the smallest window (24 taps), over the planned 31,000. The correlators and the detector are larger than the plan's estimate, and the clock trees add 4,035 skew padding buffers and 1,388 clock gate copies ([runs/window_taps.rst](runs/window_taps.rst)).
- `apb_prdata` for CIR window reads comes from the CIR store B capture register through a 2:1 multiplexer, not straight from one flop as the plan asks of every output.
- A second `rst_smp_n` while an aborted frame's record waits on `res_ready` can lose one ABORTED record (the sequencer keeps one pending start).
- The bench's threshold-boundary cases use a mostly silent segment, since only there can THR_SCALE put T within one of a tap's power, and only pass 0 sits at the boundary.
- The DRC deck does not check density and does not look inside the kit's SRAMs. Equivalence and the RTL comparison hold scan_en and scan_mode at 0, so the scan paths rest on the project's scan shift check.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests, `signoff run signoff/fornacite_ce.toml --only lock,design,bench`, the mutants and coverage, the flow through placement repair on the full design, the floorplan and scan target check, and `signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make cases` | writes tests/cases/ from the reference model (generated files, committed) |
| `make check` | model tests, unit benches, the bench at other window sizes, first-pass latency |
| `make placed` | synthesis, floorplan, scan swap, grid, placement, repair (build/flow/) |
| `make gds` | the whole flow to the final database, netlist and GDS, with the two ECO rounds on the routed database |
| `make signoff` | `make gds`, then every sign-off check with `--record`, then the own checks: first-pass latency, unit benches with the controllers' capture pulses, scan shift and four-state reset on the final netlist, skew and insertion, floorplan and utilization |
| `make views` | hand-off views in build/views/: GDS, abstract LEF, final netlist, Liberty model and SPEF for the slow, typical and fast corners (each from its own session), SDC for each mode |
| `make feed-points` | writes the IR feed points of signoff/fornacite_ce.power.toml from the routed layout (generated, committed) |

`make` rebuilds every result under build/ from the committed files, and redoes a stage when the content of its sources changes. build/ may be a link to a cache folder.

Tools: the installed `signoff` command is the project's sign-off and is required; only its SIGNOFF PASS signs the block off. The flow uses Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow platform files under `$FLOW_HOME`.
