#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
JOBS=${JOBS:-4}

fail() {
  echo "UNIT FAIL fce_occ_switch ($1)"
  exit 1
}

# The controllers with their root switches, and the APB root, as the top level wires them. --release-1.0 wires
# the roots of release 1.0 instead (the RTL of its release commit), to show that the bench fails on them.
release=1.1
if [ "${1:-}" = "--release-1.0" ]; then
  release=1.0
  shift
fi
if [ $# -gt 2 ]; then
  echo "usage: $0 [--release-1.0] [RTL_DIR [BUILD_DIR]]" >&2
  fail "usage"
fi
RTL=$(cd "${1:-$ROOT/rtl}" 2>/dev/null && pwd) || fail "no RTL folder ${1:-$ROOT/rtl}"
BUILD=${2:-$ROOT/build/unit/fce_occ_switch}
CELLS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH=$ROOT/tb/unit/fce_occ_switch_tb.sv

# INPUTS
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
units=(fce_occ fce_clock_gate fce_clock_mux)
defines=()
if [ "$release" = 1.1 ]; then
  units+=(fce_root_switch)
else
  defines=(+define+RELEASE_1_0)
fi
sources=()
for unit in "${units[@]}"; do
  [ -f "$RTL/$unit.sv" ] || fail "missing $RTL/$unit.sv"
  sources+=("$RTL/$unit.sv")
done
for file in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" "$BENCH"; do
  [ -f "$file" ] || fail "missing $file"
done

# BUILD
# Unset variables start unique, so that +verilator+rand+reset sets the power-up state of every flop and latch.
# The bench's tasks are all inlined into one large coroutine, which takes a minute to compile with
# optimization and a few seconds without, while the runs stay under a second.
mkdir -p "$BUILD"
rm -rf "$BUILD/obj" "$BUILD"/*.log
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique "${defines[@]}" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --build-jobs "$JOBS" -Mdir "$BUILD/obj" --top-module fce_occ_switch_tb \
    -v "$CELLS/sg13g2_stdcell.v" -v "$CELLS/sg13g2_udp.v" \
    "${sources[@]}" "$BENCH" > "$BUILD/build.log" 2>&1; then
  grep "%Error" "$BUILD/build.log" | head -5
  fail "build, see $BUILD/build.log"
fi

# RUNS
# name, then plus arguments: the main run from all ones, then power-ups from all ones and random states
runs=(
  "main +verilator+rand+reset+1 +power_up=func"
  "func_ones_released +verilator+rand+reset+1 +power_up=func_released +short"
  "test_ones +verilator+rand+reset+1 +power_up=test +short"
  "both_on +verilator+rand+reset+1 +power_up=both_on +short"
)
for seed in 1 2 3 4 5 6; do
  late=""
  if [ $((seed % 2)) -eq 0 ]; then
    late="+smp_late"
  fi
  runs+=("func_seed$seed +verilator+rand+reset+2 +verilator+seed+$seed +power_up=func +short $late")
  runs+=("func_released_seed$seed +verilator+rand+reset+2 +verilator+seed+$seed +power_up=func_released +short $late")
  runs+=("test_seed$seed +verilator+rand+reset+2 +verilator+seed+$seed +power_up=test +short")
done

failed=()
for run in "${runs[@]}"; do
  read -r -a words <<< "$run"
  name=${words[0]}
  log=$BUILD/$name.log
  (cd "$BUILD" && timeout 120 ./obj/Vfce_occ_switch_tb +verilator+quiet "+name=$name" "${words[@]:1}") > "$log" 2>&1
  status=$?
  verdict=$(grep "^RUN " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "RUN PASS $name" ] && ! grep -q "^ERROR" "$log"; then
    echo "$verdict"
  else
    echo "RUN FAIL $name (exit $status, see $log)"
    grep -E "^ERROR|^faults|%Error" "$log" | head -12
    failed+=("$name")
  fi
done

echo "release $release RTL from $RTL, ${#runs[@]} runs, ${#failed[@]} failed"
if [ ${#failed[@]} -ne 0 ]; then
  fail "runs ${failed[*]}"
fi
echo "UNIT PASS fce_occ_switch"
