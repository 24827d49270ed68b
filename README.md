# Fornacite-CE

Fornacite-CE is the clipping-aware STS channel estimator of the 802.15.4z secure-ranging chip. It takes the 499.2 MS/s ADC stream as four complex 4-bit samples per 124.8 MHz clock, correlates the frame's 2,048-pulse STS segment against the secure element's polarities in real time, stores the segment in eight SRAMs, and refines the channel impulse response in up to three passes that lower the weights of clipped samples behind sidelobe artifacts. The CIR and a result record go to the ranging processor and to an APB window. The block is one flat level, `fornacite_ce`, on IHP SG13G2 with ten SRAM macros, three functional clocks (clk_smp, clk_est, pclk), full scan through two on-chip clock controllers, and three modes (func, shift, capture).

![Placed layout](runs/layout_placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and record in [doc/interface.rst](doc/interface.rst), what the chip must provide in [doc/integration.rst](doc/integration.rst), the plan's review in [doc/design_review.rst](doc/design_review.rst), and the run records in [runs/](runs/).

## Targets and results

Figures before the clock tree use ideal clocks. "p24c" is the placement run recorded in [runs/placement.rst](runs/placement.rst), made from a clean clone of commit a21b3ca; bench figures come from `signoff run --only bench` and `--only coverage,mutants` on commit 31d3e22, and from `make check` on the same commit. The block is not signed off: no sign-off run has been made on a routed design yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Refinement pass with threshold scan | at most 2,200 clk_est cycles | 2,088 at 24 taps (2,095 at 32, 2,114 at 48) | bench run workload; `make check-bench-sizes` |
| First-pass CIR written after smp_eos | at most WINDOW_TAPS + 16 clk_smp cycles | 30 at 24 taps (38 at 32, 54 at 48) | `make check-first-pass` |
| Placed setup at slow corner, 5% OCV, scan flops | WNS no worse than -0.40 ns | clk_smp +0.993 ns, clk_est +0.045 ns, pclk +7.032 ns | p24c |
| Starting utilization | 52% | 51.89% | p24c, `make check-floorplan` (37 of 37) |
| Port budgets, uncertainty, derates | sample 3.2 ns, STS 4.2 ns, results 3.8 ns, APB 9.4 ns, 3% setup and 50 ps hold uncertainty | in the constraints of every mode; early sign-off passes sdc, constrained and exceptions | p24c, `signoff run --early` |
| Placed cells | about 31,000 (estimate) | 37,792 placed, 33,293 synthesized, at 24 taps | p24c; [runs/window_taps.rst](runs/window_taps.rst) |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.27% of branches | `--only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 95% (19 of 20) | `--only mutants`, listed in signoff/pending |
| Clock skew and insertion per fast domain and mode | at most 0.6 ns and 3.0 ns | skew 0.31 / 0.35 ns, insertion 2.24 to 2.77 ns over all modes, at the tree stage with placement parasitics | r24, scripts/clock_report.tcl |
| Static IR drop | 3% per rail | not yet run | |
| Setup and hold at slow and fast with extracted parasitics | no violation | func and capture met (setup +0.124, fast hold +0.007 ns); shift hold -0.040 ns | r24, signoff timing |
| DRC, LVS, antennas | clean | 0 router markers, antennas clean; DRC and LVS decks not yet run | r24 |

## Open

- The first routed run (run r24, [runs/route.rst](runs/route.rst)) routed with no overflow, no router marker and no antenna violation, and wrote the GDS and views. Three sign-off checks still fail on it: shift-mode hold on one crossing (up to -40 ps), clock slew at typical (164 ps against 150 ps) on 12 flops, and slew and capacitance on SRAM data inputs and ten repair buffers.
- Not yet run on the routed design: crossings, equivalence, gate-level simulation, power, IR drop, DRC and LVS. RTL freeze is not declared.
- Mutants: 25 of 30 caught against a bar of 26. The five survivors change nothing seen at the ports within the specification, and stand in signoff/pending with their reasons.
- Placed size is 37,792 cells at the smallest window (24 taps), over the planned 31,000. The correlators and the detector are larger than the plan's estimate ([runs/window_taps.rst](runs/window_taps.rst)).
- `apb_prdata` for CIR window reads comes from the CIR store B capture register through a 2:1 multiplexer, not straight from one flop as the plan asks of every output.
- A second `rst_smp_n` while an aborted frame's record waits on `res_ready` can lose one ABORTED record (the sequencer keeps one pending start).
- The scan shift and four-state reset checks (`make check-scan-shift check-reset-x`) pass on a netlist restitched from the placed database, and have not run on a final netlist.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests, `signoff run signoff/fornacite_ce.toml --only lock,design,bench` and the mutants, the flow through placement repair on the full design, the floorplan and scan target check, and `signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make cases` | writes tests/cases/ from the reference model (generated files, committed) |
| `make check` | model tests, unit benches, the bench at other window sizes, first-pass latency |
| `make placed` | synthesis, floorplan, scan swap, grid, placement, repair (build/flow/) |
| `make signoff` | every sign-off check on the routed design |

`make` rebuilds every result under build/ from the committed files. build/ may be a link to a cache folder.

Tools: the installed `signoff` command is the project's sign-off and is required; only its SIGNOFF PASS signs the block off. The flow uses Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow platform files under `$FLOW_HOME`.
