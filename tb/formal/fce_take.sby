[tasks]
flush
miter
cover
demo_last_flush demo_last demo
demo_last_miter demo_last demo
demo_after_flush demo_after demo

[options]
~cover: mode prove
cover: mode cover
cover: depth 40
multiclock on
timeout 3600

[engines]
~cover: abc pdr
cover: smtbmc yices

[script]
flush: read_slang -DSTRAY -DINVARIANTS -DGUARANTEE fce_take_proof.sv fce_segment_control.sv fce_polarity_reader.sv fce_front_end.sv fce_clock_gate.sv fce_sync.sv
miter: read_slang -DSTRAY -DINVARIANTS -DMITER fce_take_proof.sv fce_front_end_mutant.sv fce_segment_control.sv fce_polarity_reader.sv fce_front_end.sv fce_clock_gate.sv fce_sync.sv
cover: read_slang -DCOVER -DMITER fce_take_proof.sv fce_front_end_mutant.sv fce_segment_control.sv fce_polarity_reader.sv fce_front_end.sv fce_clock_gate.sv fce_sync.sv
demo_last_flush: read_slang -DSTRAY fce_take_proof.sv fce_segment_control.sv fce_polarity_reader.sv fce_front_end.sv fce_clock_gate.sv fce_sync.sv
demo_last_miter: read_slang -DMITER fce_take_proof.sv fce_front_end_mutant.sv fce_segment_control.sv fce_polarity_reader.sv fce_front_end.sv fce_clock_gate.sv fce_sync.sv
demo_after_flush: read_slang -DSTRAY fce_take_proof.sv fce_segment_control.sv fce_polarity_reader.sv fce_front_end.sv fce_clock_gate.sv fce_sync.sv
prep -top fce_take_proof

[files]
fce_take_proof.sv
fce_clock_gate.sv
../../rtl/fce_polarity_reader.sv
../../rtl/fce_front_end.sv
../../rtl/fce_sync.sv
../../build/formal/fce_front_end_mutant.sv
~demo: ../../rtl/fce_segment_control.sv
demo_last: fce_segment_control.sv ../../build/formal/demo/fce_segment_control_short.sv
demo_after: fce_segment_control.sv ../../build/formal/demo/fce_segment_control_open.sv
