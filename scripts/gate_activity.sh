#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/gate_activity}
mkdir -p "$out"
out=$(cd "$out" && pwd)
netlist=${NETLIST:-$root/build/synth/fornacite_ce.v}
python=${PYTHON:-python3}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

if [[ ! -s $netlist ]]; then
  echo "gate_activity: no synthesized netlist at $netlist (run make synth or set NETLIST)" >&2
  exit 1
fi

# BUILD
mapfile -t rtl < <(cd "$root" && "$python" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [[ ${#rtl[@]} -eq 0 ]]; then
  echo "gate_activity: design.json lists no RTL" >&2
  exit 1
fi

cd "$root"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --build-jobs 4 --threads 1 \
    +define+FUNCTIONAL --top-module fornacite_ce_tb -Mdir "$out/obj" -o gate_activity \
    "${rtl[@]}" tb/fornacite_ce_tb.sv tb/gate_activity_probe.sv \
    "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "gate_activity: build failed, see $out/build.log" >&2
  exit 1
fi

# WORKLOAD RUN
status=0
"$out/obj/gate_activity" +verilator+seed+1 +verilator+quiet +test=workload +cases="$root/tests/cases" \
  > "$out/run.log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  tail -20 "$out/run.log"
  echo "gate_activity: simulation exited with $status, see $out/run.log" >&2
  exit 1
fi
if ! grep -qx "BENCH PASS" "$out/run.log" || grep -q "^ERROR" "$out/run.log"; then
  grep -E "^ERROR|^BENCH" "$out/run.log" | head -20
  echo "gate_activity: the workload run did not pass, see $out/run.log" >&2
  exit 1
fi
grep -E "^frame|^FIGURE" "$out/run.log"

# ACTIVITY
"$python" "$root/scripts/gate_activity.py" --netlist "$netlist" --log "$out/run.log" --tsv "$out/gate_activity.tsv" \
  | tee "$out/summary.txt"
echo "table: $out/gate_activity.tsv"
