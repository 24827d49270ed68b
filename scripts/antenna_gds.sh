#!/usr/bin/env bash
# KIT ANTENNA RULES ON THE GDS
# The kit's antenna deck, run on a GDS with the SRAMs' own metal and gates, counts any diffusion on a net as
# protection on every layer, although a driver or diode protects a gate only from the layer that joins it. This
# runs a run-time copy of the deck that counts each diffusion only from that layer, and so judges every gate as
# the rule states. The copy is made here from the kit's deck by three edits, each checked; the report is read by
# antenna_report.py.
# usage: antenna_gds.sh GDS TOP OUT_DIR THREADS [DEF]
set -euo pipefail
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=$4
def_file=${5:-}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
limit=200         # the kit's Ant.b metal ratio
tolerance=220     # a metal ratio up to this may stand
time_limit=5400   # s

fail() { echo "ANTENNA FAIL: $*"; exit 1; }
[ -f "$gds" ] || fail "no GDS $gds"
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
command -v klayout > /dev/null || fail "no klayout on PATH"
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/antenna.rpt"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
[ "$(grep -c "put('has_diode', 0)" "$out/strict.drc")" = 1 ] || fail "the diode flag edit did not take"
[ "$(grep -c '{ "d" => diode, var =>' "$out/strict.drc")" = 1 ] || fail "the diode input edit did not take"
[ "$(grep -c 'area(d) > 0.16 ? 0 : area(#{var}) / area' "$out/strict.drc")" = 1 ] || fail "the ratio edit did not take"
[ "$(grep -c "^script_dir = '$deck_dir'" "$out/strict.drc")" = 1 ] || fail "the rule file edit did not take"

start=$(date +%s)
status=0
timeout $time_limit klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1 || status=$?
echo "antenna deck: exit $status after $(( $(date +%s) - start )) s, $threads threads"
if [ $status -ne 0 ]; then
  tail -20 "$out/klayout.log"
  fail "the deck ended with exit $status"
fi
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck log does not reach its last rule"

lef_args=()
if [ -n "$def_file" ]; then
  read -r -a lefs <<< "$(echo 'source flow/settings.tcl; puts [concat $cell_lef $macro_lefs]' | tclsh)"
  lef_args=(--def-file "$def_file" --lef "${lefs[@]}")
fi
python3 scripts/antenna_report.py "$out/antenna.lyrdb" --limit $limit --tolerance $tolerance \
  --output "$out/antenna.rpt" "${lef_args[@]}"
