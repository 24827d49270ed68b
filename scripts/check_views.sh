#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
VIEWS=$(realpath -s -m "${1:-$ROOT/build/views}")
DATABASE=$(realpath -s -m "${2:-$ROOT/build/flow/6_final.odb}")
DEF=$(realpath -s -m "${3:-$ROOT/build/flow/6_final.def}")
WORK=$VIEWS/check
OPENROAD=${OPENROAD:-openroad}
STA=${STA:-sta}
PYTHON=${PYTHON_EXE:-python3}
SCRIPT=$ROOT/scripts/check_views.tcl

rm -rf "$WORK"
mkdir -p "$WORK"
failed=0
export CHECK_VIEWS_DIR=$VIEWS CHECK_WORK_DIR=$WORK CHECK_DB=$DATABASE

# step NAME COMMAND...: a step passes when it exits 0, prints at least one PASS line and no FAIL line
step() {
  local name=$1
  shift
  local log=$WORK/$name.log
  timeout 1200 "$@" > "$log" 2>&1
  local status=$?
  grep -E "^VIEWS (PASS|FAIL|TABLE|NOTE)" "$log"
  if [ $status -ne 0 ] || ! grep -q "^VIEWS PASS" "$log" || grep -q "^VIEWS FAIL" "$log"; then
    echo "VIEWS FAIL $name (exit $status, see $log)"
    failed=$((failed + 1))
  fi
}

# ABSTRACT AND LAYOUT
CHECK_STEP=abstract step abstract "$OPENROAD" -exit -no_init "$SCRIPT"
step gds "$PYTHON" "$ROOT/scripts/check_views.py" "$VIEWS" "$DEF"

# TIMING MODELS AGAINST THE FLAT LAYOUT
for corner in slow typical fast; do
  CHECK_STEP=flat CHECK_CORNER=$corner step "flat_$corner" "$STA" -no_init -no_splash -exit "$SCRIPT"
  CHECK_STEP=model CHECK_CORNER=$corner step "model_$corner" "$STA" -no_init -no_splash -exit "$SCRIPT"
done

# MODE CONSTRAINTS
for mode in func shift capture; do
  CHECK_STEP=mode CHECK_MODE=$mode step "mode_$mode" "$STA" -no_init -no_splash -exit "$SCRIPT"
done

if [ $failed -eq 0 ]; then
  echo "VIEWS PASS $VIEWS"
else
  echo "VIEWS FAIL $VIEWS ($failed steps failed)"
fi
[ $failed -eq 0 ]
