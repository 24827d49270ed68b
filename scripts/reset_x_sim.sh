#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/fornacite_ce_final.v}

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

# INPUTS
[[ -s $netlist ]] || fail "no netlist at $netlist"
netlist=$(realpath "$netlist")
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[[ -f $cells/sg13g2_stdcell.v && -f $cells/sg13g2_udp.v ]] || fail "no cell models under $cells"

build=${RESET_X_BUILD:-$root/build/dft/reset_x/$(basename "$netlist" .v)}
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# CELL MODELS
# Icarus keeps four states, and a 0.1 ns clock-to-Q on the kit's flops stops deeper clock branches sampling new data.
sed -E 's/^(\s*)(ihp_dff\w*) \(/\1\2 #(0.1) (/' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_delayed.v"
[[ $(grep -c 'ihp_dff\w* #(0.1)' "$build/sg13g2_stdcell_delayed.v") -ge 9 ]] || fail "clock-to-Q delay not added to the flop models"

# BUILD
timeout 600 iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$build/reset_x.vvp" \
  tb/reset_x_tb.sv "$netlist" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" "$build/sg13g2_stdcell_delayed.v" > "$build/build.log" 2>&1
build_status=$?
if [[ $build_status -ne 0 ]]; then
  grep -v 'sorry: ifnone' "$build/build.log" | head -20
  fail "build failed with status $build_status and $(grep -c 'error:' "$build/build.log") errors"
fi

# SIMULATION
# The second case holds clk_smp stopped through the reset and starts it after the release.
for case in running smp_stopped; do
  plusargs=()
  [[ $case == smp_stopped ]] && plusargs=(+smp_stopped)
  log=$build/run_$case.log
  timeout 1800 vvp -n "$build/reset_x.vvp" "${plusargs[@]}" > "$log" 2>&1
  run_status=$?
  echo "clk_smp $case:"
  cat "$log"
  [[ $run_status -eq 124 ]] && fail "simulation with clk_smp $case timed out"
  [[ $run_status -ne 0 ]] && fail "simulation with clk_smp $case ended with status $run_status"
  grep -qx 'BENCH PASS' "$log" && ! grep -qx 'BENCH FAIL' "$log" || fail "the bench did not pass with clk_smp $case"
done
echo PASS
