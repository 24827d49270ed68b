#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/gating_candidates}
mkdir -p "$out"
out=$(cd "$out" && pwd)
python=${PYTHON:-python3}
jobs=${BUILD_JOBS:-4}
layout=${LAYOUT_BUILD:-$root/build}
placed=$layout/flow/3_4_repair.odb
routed=$layout/flow/5_1_grt.odb
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

for database in "$placed" "$routed"; do
  if [[ ! -s $database ]]; then
    echo "gating_candidates: no database at $database (set LAYOUT_BUILD to a build folder)" >&2
    exit 1
  fi
done

# ENABLE GROUPS
# The generic synthesis of flow/synth.tcl, stopped before mapping, keeps every register's load enable as the
# enable pin of its flop, and its flops carry the names of the mapped netlist.
cat > "$out/enables.tcl" <<EOF
source $root/flow/settings.tcl
yosys read_liberty -lib -ignore_miss_func \$slow_cell_lib
foreach lib \$slow_macro_libs {
  yosys read_liberty -lib \$lib
}
yosys read_slang --top \$design_name {*}[lsort [glob -directory \$rtl_dir *.sv]]
yosys hierarchy -check -top \$design_name
yosys chformal -remove
yosys delete t:\\\$print
yosys proc
yosys setattr -set register_output 1 t:\\\$*dff* %x:+\\[Q\\] t:\\\$*dff* %d
yosys synth -top \$design_name -flatten -noabc
yosys opt -purge
yosys splitnets
yosys rename -wire -suffix _reg t:\\\$_*DFF*
yosys write_json $out/enables.json
EOF
if ! yosys -q -c "$out/enables.tcl" > "$out/enables.log" 2>&1; then
  tail -20 "$out/enables.log"
  echo "gating_candidates: generic synthesis failed, see $out/enables.log" >&2
  exit 1
fi

# BUILD
mapfile -t rtl < <(cd "$root" && "$python" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [[ ${#rtl[@]} -eq 0 ]]; then
  echo "gating_candidates: design.json lists no RTL" >&2
  exit 1
fi

cd "$root"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --build-jobs "$jobs" --threads 1 \
    +define+FUNCTIONAL --top-module fornacite_ce_tb -Mdir "$out/obj" -o load_enable \
    "${rtl[@]}" tb/fornacite_ce_tb.sv tb/load_enable_probe.sv \
    "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "gating_candidates: build failed, see $out/build.log" >&2
  exit 1
fi

# WORKLOAD RUN
status=0
"$out/obj/load_enable" +verilator+seed+1 +verilator+quiet +test=workload +cases="$root/tests/cases" \
  > "$out/run.log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  tail -20 "$out/run.log"
  echo "gating_candidates: simulation exited with $status, see $out/run.log" >&2
  exit 1
fi
if ! grep -qx "BENCH PASS" "$out/run.log" || grep -q "^ERROR" "$out/run.log"; then
  grep -E "^ERROR|^BENCH" "$out/run.log" | head -20
  echo "gating_candidates: the workload run did not pass, see $out/run.log" >&2
  exit 1
fi

# GROUPS AND SHARES
"$python" "$root/scripts/gating_candidates.py" groups --enables "$out/enables.json" --log "$out/run.log" \
  --groups "$out/groups.tsv"

# COPIES AND ENABLE TIMING
export GATING_GROUPS=$out/groups.tsv GATING_OUT=$out GATING_PLACED=$placed GATING_ROUTED=$routed THREADS=4
for mode in copies timing; do
  GATING_MODE=$mode openroad -exit -no_init "$root/scripts/gate_copies.tcl" > "$out/$mode.log" 2>&1 || status=$?
  if [[ $status -ne 0 ]] || ! grep -q "^gate_copies: done" "$out/$mode.log"; then
    tail -20 "$out/$mode.log"
    echo "gating_candidates: gate_copies.tcl failed in $mode mode, see $out/$mode.log" >&2
    exit 1
  fi
  grep "^gate_copies:" "$out/$mode.log"
done

# TABLE
"$python" "$root/scripts/gating_candidates.py" table --groups "$out/groups.tsv" --copies "$out/copies.tsv" \
  --timing "$out/timing.tsv" --rst "$out/gating_candidates_table.rst"
echo "table: $out/gating_candidates_table.rst"
