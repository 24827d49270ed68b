#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/unit_sample
CELLS=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
JOBS=${JOBS:-3}
RTL=$ROOT/rtl
WRAPPERS="$RTL/fce_clock_gate.sv $RTL/fce_clock_mux.sv $RTL/fce_sync.sv"

mkdir -p "$BUILD"
failed=0
passed=0

fail() {
  echo "UNIT FAIL $1"
  failed=$((failed + 1))
}

# build BENCH SOURCES...
build() {
  local bench=$1
  shift
  rm -rf "${BUILD:?}/$bench"
  mkdir -p "$BUILD/$bench"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs "$JOBS" -Mdir "$BUILD/$bench/obj" --top-module "$bench" \
    -v "$CELLS/sg13g2_stdcell.v" -v "$CELLS/sg13g2_udp.v" \
    "$@" "$ROOT/tb/unit/$bench.sv" > "$BUILD/$bench/build.log" 2>&1
}

# run BENCH LOG [PLUSARGS...]
run() {
  local bench=$1
  local log=$BUILD/$bench/$2
  shift 2
  (cd "$BUILD/$bench" && timeout 1200 "./obj/V$bench" "$@") > "$log" 2>&1
}

# check BENCH SOURCES...: the bench must print UNIT PASS and exit 0
check() {
  local bench=$1
  local log=$BUILD/$bench/run.log
  shift
  if ! build "$bench" "$@"; then
    fail "$bench (build, see $BUILD/$bench/build.log)"
    return
  fi
  run "$bench" run.log
  local status=$?
  if [ $status -eq 0 ] && grep -q "^UNIT PASS" "$log" && ! grep -q "UNIT FAIL" "$log"; then
    grep "^UNIT PASS" "$log"
    passed=$((passed + 1))
  else
    grep -E "ERROR|Error" "$log" | head -20
    fail "$bench (exit $status, see $log)"
  fi
}

# CROSSINGS
check fce_async_fifo_tb $WRAPPERS "$RTL/fce_async_fifo.sv"

# A write into a full FIFO must stop the run on the FIFO's assertion.
if [ -x "$BUILD/fce_async_fifo_tb/obj/Vfce_async_fifo_tb" ]; then
  run fce_async_fifo_tb overflow.log +overflow
  status=$?
  if [ $status -ne 0 ] && grep -q "fce_async_fifo.sv.*Assertion failed" "$BUILD/fce_async_fifo_tb/overflow.log"; then
    echo "UNIT PASS fce_async_fifo overflow assertion"
    passed=$((passed + 1))
  else
    fail "fce_async_fifo overflow assertion did not fire (exit $status)"
  fi
fi

# SEGMENT FRAMING
check fce_polarity_reader_tb $WRAPPERS "$RTL/fce_polarity_reader.sv"
check fce_segment_control_tb $WRAPPERS "$RTL/fce_segment_control.sv"

# FULL SEGMENTS
# The reference model gives the front-end weights and the pass-0 taps of each case.
segment_cases() {
  local taps=$1
  shift
  local bench=fce_sample_domain_tb
  local work=$BUILD/${bench}_k$taps
  rm -rf "$work"
  mkdir -p "$work"
  if ! python3 - "$ROOT" "$work" "$taps" "$@" > "$work/cases.log" 2>&1 <<'PYTHON'
import sys
import numpy as np

root, work, taps, cases = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4:]
sys.path.insert(0, root + "/model")
import fornacite_ce_model as model


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


files = {name: open(f"{work}/{name}.hex", "w") for name in ("samples", "polarity", "weights", "taps", "windows")}
for case in cases:
    folder = f"{root}/tests/cases/{case}"
    words = read_hex(f"{folder}/samples.hex")
    polarity_words = read_hex(f"{folder}/polarity.hex")
    win_start = read_hex(f"{folder}/config.hex")[0]
    in_phase, quadrature = model.unpack_samples(words)
    polarity = model.unpack_polarity(polarity_words)
    weights = model.front_end_weights(model.clip_flags(in_phase, quadrature))
    sum_i, sum_q = model.correlate_direct(in_phase, quadrature, weights, polarity, win_start, taps)
    tap_i = model.store_taps(sum_i)
    tap_q = model.store_taps(sum_q)
    pulse_weights = (weights.reshape(-1, 8) << (2 * np.arange(8))).sum(axis=1)
    files["samples"].writelines(f"{word:08x}\n" for word in words)
    files["polarity"].writelines(f"{word:04x}\n" for word in polarity_words)
    files["weights"].writelines(f"{int(word):04x}\n" for word in pulse_weights)
    files["taps"].writelines(f"{int(i) & 0xFFFF:04x}{int(q) & 0xFFFF:04x}\n" for i, q in zip(tap_i, tap_q))
    files["windows"].write(f"{win_start:02x}\n")
for handle in files.values():
    handle.close()
PYTHON
  then
    fail "$bench TAPS=$taps (case files, see $work/cases.log)"
    return
  fi
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
      --build-jobs "$JOBS" -Mdir "$work/obj" --top-module "$bench" -GTAPS="$taps" \
      -v "$CELLS/sg13g2_stdcell.v" -v "$CELLS/sg13g2_udp.v" \
      $WRAPPERS "$RTL"/fce_async_fifo.sv "$RTL"/fce_sts_port.sv "$RTL"/fce_segment_control.sv \
      "$RTL"/fce_polarity_reader.sv "$RTL"/fce_front_end.sv "$RTL"/fce_aligner.sv \
      "$RTL"/fce_correlator.sv "$RTL"/fce_tap_round.sv "$RTL"/fce_first_pass.sv \
      "$RTL"/fce_sample_domain.sv "$ROOT/tb/unit/$bench.sv" > "$work/build.log" 2>&1; then
    fail "$bench TAPS=$taps (build, see $work/build.log)"
    return
  fi
  (cd "$work" && timeout 1200 "./obj/V$bench" "+cases=$#") > "$work/run.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^UNIT PASS" "$work/run.log" && ! grep -q "UNIT FAIL" "$work/run.log"; then
    grep -E "^UNIT PASS|^worst" "$work/run.log"
    passed=$((passed + 1))
  else
    grep -E "ERROR|Error" "$work/run.log" | head -20
    fail "$bench TAPS=$taps (exit $status, see $work/run.log)"
  fi
}

segment_cases 32 clean win0 win255 random1 workload_a
segment_cases 24 random2 win255
segment_cases 48 limit win0 win255

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
