#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/unit
CELLS=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
JOBS=${JOBS:-4}
ONLY=${1:-}                             # run only the units whose name contains this
RTL=$ROOT/rtl
PYTHON=${PYTHON:-python3}

mkdir -p "$BUILD"
passed=0
failed=0

# bench NAME TAPS RTL_FILES...: vectors, build and run in build/unit/NAME_TAPS
bench() {
  local name=$1
  local taps=$2
  shift 2
  if [[ $name != *"$ONLY"* ]]; then
    return
  fi
  local work=$BUILD/$name
  if [ "$taps" != "-" ]; then
    work=$BUILD/${name}_$taps
  fi
  local sources=()
  for unit in "$@"; do
    sources+=("$RTL/$unit.sv")
  done

  rm -rf "$work"
  mkdir -p "$work"

  # the rounding bench computes its own reference
  if [ "$name" != fce_tap_round ] &&
      ! "$PYTHON" "$ROOT/tb/unit/make_vectors.py" "$name" "$work" --taps "${taps/-/32}" > "$work/vectors.log" 2>&1; then
    echo "UNIT FAIL ${name} (vectors, see $work/vectors.log)"
    failed=$((failed + 1))
    return
  fi

  local parameters=()
  if [ "$taps" != "-" ]; then
    parameters=(-GTAPS="$taps")
  fi

  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
      --build-jobs "$JOBS" -Mdir "$work/obj" --top-module "${name}_tb" "${parameters[@]}" \
      -v "$CELLS/sg13g2_stdcell.v" -v "$CELLS/sg13g2_udp.v" \
      "${sources[@]}" "$ROOT/tb/unit/${name}_tb.sv" > "$work/build.log" 2>&1; then
    echo "UNIT FAIL ${name} (build, see $work/build.log)"
    failed=$((failed + 1))
    return
  fi

  (cd "$work" && timeout 1200 "./obj/V${name}_tb" +verilator+quiet +vectors="$work") > "$work/run.log" 2>&1
  local status=$?
  # the bench's own last line decides, the simulator may add its $finish note after it
  local verdict
  verdict=$(grep "^UNIT " "$work/run.log" | tail -n 1)
  if [ $status -eq 0 ] && [[ $verdict == "UNIT PASS"* ]] && ! grep -q "^ERROR" "$work/run.log"; then
    echo "$verdict${parameters[*]:+ (TAPS=$taps)}"
    passed=$((passed + 1))
  else
    echo "UNIT FAIL ${name}${parameters[*]:+ (TAPS=$taps)} (exit $status, see $work/run.log)"
    grep -E "^ERROR|^UNIT|%Error" "$work/run.log" | head -10
    failed=$((failed + 1))
  fi
}

# UNITS
bench fce_front_end - fce_front_end fce_clock_gate
bench fce_tap_round - fce_tap_round
bench fce_weight_reduction - fce_weight_reduction
bench fce_energy - fce_energy fce_clock_gate
for taps in 24 48; do
  bench fce_aligner "$taps" fce_aligner fce_clock_gate
  bench fce_correlator "$taps" fce_aligner fce_correlator fce_tap_round fce_clock_gate
  bench fce_outlier_detector "$taps" fce_outlier_detector fce_clock_gate
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
