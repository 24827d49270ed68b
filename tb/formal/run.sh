#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/formal

mkdir -p "$BUILD/demo"

# MUTANT 109
# word_first stuck at 1 in the take condition. The edit must hit exactly one line, or the miter would compare the
# front end with itself.
sed -e 's/^module fce_front_end (/module fce_front_end_mutant (/' \
    -e 's/assign take = word_valid & (word_first | ~flush);/assign take = word_valid \& (1'"'"'b1 | ~flush);/' \
    "$ROOT/rtl/fce_front_end.sv" > "$BUILD/fce_front_end_mutant.sv"
changed=$(diff "$ROOT/rtl/fce_front_end.sv" "$BUILD/fce_front_end_mutant.sv" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "FORMAL FAIL mutant 109 not applied ($changed lines changed, 2 expected)"
  exit 1
fi

# BROKEN COPIES
# With --demo the proofs run on copies of segment control and the sequencer that are known to be wrong, and each
# must fail. The helper invariants are left out there, because the copies break some of them in the same cycle and
# the trace should end on the property itself.
if [ "${1:-}" = "--demo" ]; then
  shift
  TASKS=${*:-demo_last_flush demo_last_miter demo_after_flush demo_toggle}

  # The segment ends after four words, so its last word meets the underrun of the first pulse.
  sed -e "s/assign at_end       = word_count == 12'd4095;/assign at_end       = word_count == 12'd3;/" \
      "$ROOT/rtl/fce_segment_control.sv" > "$BUILD/demo/fce_segment_control_short.sv"

  # An underrun no longer stops the word intake, so words follow the stray word.
  sed -e 's/assign open         = active & ~underrun;/assign open         = active;/' \
      "$ROOT/rtl/fce_segment_control.sv" > "$BUILD/demo/fce_segment_control_open.sv"

  for copy in short open; do
    changed=$(diff "$ROOT/rtl/fce_segment_control.sv" "$BUILD/demo/fce_segment_control_$copy.sv" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
      echo "FORMAL FAIL broken copy $copy not made ($changed lines changed, 1 expected)"
      exit 1
    fi
  done

  # The sequencer also flips frame done for an aborted record, after clk_smp has already forgotten the frame.
  sed -e 's/end else if (record_valid \&\& record_taken \&\& notify) begin/end else if (record_valid \&\& record_taken) begin/' \
      "$ROOT/rtl/fce_sequencer.sv" > "$BUILD/demo/fce_sequencer.sv"
  changed=$(diff "$ROOT/rtl/fce_sequencer.sv" "$BUILD/demo/fce_sequencer.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "FORMAL FAIL broken copy of the sequencer not made ($changed lines changed, 1 expected)"
    exit 1
  fi
else
  TASKS=${*:-flush miter cover toggle toggle_cover}
fi

# PROOFS
# Every task runs on one thread. A time-out, an error or an undecided result counts as a failure.
status=0
for task in $TASKS; do
  case $task in
    toggle* | demo_toggle) job=fce_toggle.sby ;;
    *) job=fce_take.sby ;;
  esac
  start=$(date +%s)
  (cd "$ROOT/tb/formal" && sby -f -d "$BUILD/$task" "$job" "$task") > "$BUILD/$task.log" 2>&1
  result=$(grep -o 'DONE (.*)' "$BUILD/$task.log" | tail -n 1)
  elapsed=$(( $(date +%s) - start ))
  if [[ $result == "DONE (PASS"* ]]; then
    echo "FORMAL PASS $task ($elapsed s)"
  else
    echo "FORMAL FAIL $task ${result:-no result} ($elapsed s, see $BUILD/$task.log)"
    grep -E 'summary: +(failed assertion|counterexample trace)' "$BUILD/$task.log" | sed 's/^.*summary: */  /'
    status=1
  fi
done
exit $status
