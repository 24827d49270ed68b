#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
taps=${1:-}
if [[ $# -gt 0 ]]; then
  shift
fi
build=$root/build/tb/first_pass${taps:+_k$taps}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
cells_udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

defines=(+define+FUNCTIONAL)
if [[ -n $taps ]]; then
  defines+=(+define+FCE_WINDOW_TAPS=$taps)
fi

mkdir -p "$build"
cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 "${defines[@]}" \
  --top-module first_pass_latency_tb -Mdir "$build" \
  rtl/*.sv tb/first_pass_latency_tb.sv \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$cells_udp" "$cells" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo FAIL; exit 1; }

"$build/Vfirst_pass_latency_tb" "$@" +verilator+quiet | tee "$build/run.log"

# Verilator adds its own lines, which start with a dash
if [[ $(grep -v '^- ' "$build/run.log" | tail -n 1) != PASS ]]; then
  exit 1
fi
