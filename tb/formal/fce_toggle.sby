[tasks]
toggle
toggle_cover
demo_toggle demo

[options]
toggle: mode prove
toggle: depth 12
toggle_cover: mode cover
toggle_cover: depth 40
demo: mode prove
multiclock on
timeout 3600

# The invariants make the relation 12-step inductive, so k-induction closes it. The broken copy runs without
# them, where PDR finds the failing trace.
[engines]
~demo: smtbmc yices
demo: abc pdr

[script]
read_verilog -formal fce_reset_hold.v
toggle: read_slang -DINVARIANTS fce_toggle_proof.sv fce_reset_cells.sv fce_clock_gate.sv fce_reset_and.sv fce_reset_mux.sv fce_reset_sync.sv fce_segment_control.sv fce_async_fifo.sv fce_store_writer.sv fce_energy.sv fce_sequencer.sv fce_tap_round.sv fce_sync.sv
toggle_cover: read_slang -DCOVER fce_toggle_proof.sv fce_reset_cells.sv fce_clock_gate.sv fce_reset_and.sv fce_reset_mux.sv fce_reset_sync.sv fce_segment_control.sv fce_async_fifo.sv fce_store_writer.sv fce_energy.sv fce_sequencer.sv fce_tap_round.sv fce_sync.sv
demo: read_slang fce_toggle_proof.sv fce_reset_cells.sv fce_clock_gate.sv fce_reset_and.sv fce_reset_mux.sv fce_reset_sync.sv fce_segment_control.sv fce_async_fifo.sv fce_store_writer.sv fce_energy.sv fce_sequencer.sv fce_tap_round.sv fce_sync.sv
prep -top fce_toggle_proof
# The FIFO's own write check becomes the premise that it is never written while full.
chformal -assert2assume fce_toggle_proof/a:src=fce_async_fifo.sv*

[files]
fce_toggle_proof.sv
fce_reset_hold.v
fce_reset_cells.sv
fce_clock_gate.sv
../../rtl/fce_reset_and.sv
../../rtl/fce_reset_mux.sv
../../rtl/fce_reset_sync.sv
../../rtl/fce_segment_control.sv
../../rtl/fce_async_fifo.sv
../../rtl/fce_store_writer.sv
../../rtl/fce_energy.sv
../../rtl/fce_tap_round.sv
../../rtl/fce_sync.sv
~demo: ../../rtl/fce_sequencer.sv
demo: ../../build/formal/demo/fce_sequencer.sv
