#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
taps=${1:-24}
rtl=$(cd "$root" && cd "${2:-rtl}" && pwd)
build=${RESET_DROP_BUILD:-$root/build/tb/reset_drop_k$taps}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
cells_udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

mkdir -p "$build"
cd "$root"
echo "WINDOW_TAPS $taps, RTL $rtl"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 +define+FUNCTIONAL +define+FCE_WINDOW_TAPS=$taps \
  --top-module reset_drop_tb -Mdir "$build" \
  "$rtl"/*.sv tb/reset_drop_tb.sv \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$cells_udp" "$cells" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "build FAIL"; exit 1; }

# Verilator adds its own lines, which start with a dash
status=0
for name in presetn_after_start held_frame drop_burst presetn_in_frame stopped_reconfig; do
  log=$build/$name.log
  timeout 600 "$build/Vreset_drop_tb" +case=$name +cases="$root/tests/cases" +verilator+quiet > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ $last != "$name: PASS"* && $last != "$name: FAIL"* ]]; then
    last="$name: FAIL, no result line (see $log)"
  fi
  echo "WINDOW_TAPS $taps $last"
  if [[ $last != "$name: PASS"* ]]; then
    status=1
  fi
done
exit $status
