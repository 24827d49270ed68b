#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/fornacite_ce_final.v}
chain_report=${2:-$root/build/flow/reports/scan_chains.rpt}
chain_count=8

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

# INPUTS
[[ -s $netlist ]] || fail "no netlist at $netlist"
netlist=$(realpath "$netlist")
[[ -s $chain_report ]] || fail "no chain report at $chain_report"
chain_report=$(realpath "$chain_report")
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[[ -f $cells/sg13g2_stdcell.v && -f $cells/sg13g2_udp.v ]] || fail "no cell models under $cells"

build=$root/build/dft/scan_shift/$(basename "$netlist" .v)
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# CHAIN TRACE
# Each chain is followed from scan_in[i] through buffers, inverters and its head gate, from scan input to
# output of every scan flop, and from the last flop through the scan_en gate to scan_out[i].
python3 - "$netlist" "$chain_report" "$chain_count" > "$build/chains.txt" 2> "$build/trace.log" <<'EOF'
import re
import sys

netlist_path, report_path, chain_count = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(netlist_path).read(), flags=re.S)

# NETLIST
instances = {}
loads = {}
drivers = {}
output_pins = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
for statement in text.split(";"):
    match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    cell, name, body = match.groups()
    pins = dict(pin_pattern.findall(body))
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if net and pin not in output_pins:
            loads.setdefault(net, []).append((name, pin))
        if net and pin in output_pins:
            drivers[net] = name
if not instances:
    sys.exit(f"no cell instances read from {netlist_path}")

def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")

def kind(cell):
    base = re.sub(r"^sg13g2_|_\d+$", "", cell)
    if base.startswith(("buf", "dlygate")):
        return "buffer"
    if base.startswith("inv"):
        return "inverter"
    return base

def scan_inputs(net):
    # SCD pins reached from net through buffers and inverters, with the inversion on the way
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if is_scan_flop(cell) and pin == "SCD":
                found.append((name, inverted))
            elif kind(cell) == "buffer" and pin == "A":
                stack.append((pins.get("X", ""), inverted))
            elif kind(cell) == "inverter" and pin == "A":
                stack.append((pins.get("Y", ""), inverted ^ 1))
            elif kind(cell) == "and2" and pin in ("A", "B") and from_port(pins.get("B" if pin == "A" else "A", ""), "scan_en"):
                # a chain head gate, which passes the chain while scan_en is 1
                stack.append((pins.get("X", ""), inverted))
    return found

def from_port(net, port):
    # whether net is the port itself or comes from it through buffers
    for _ in range(16):
        if net == port:
            return True
        name = drivers.get(net)
        if name is None or kind(instances[name][0]) != "buffer":
            return False
        net = instances[name][1].get("A", "")
    return False

def path_to_port(net, port):
    # The scan_en gate is an AND, possibly mapped as NAND and inverter, with buffers on either side.
    inverting = {"inverter": 1, "nand2": 1, "nand3": 1, "nor2": 1, "buffer": 0, "and2": 0, "and3": 0, "or2": 0}
    stack = [(net, 0, 0)]
    while stack:
        current, inverted, depth = stack.pop()
        if current == port:
            return inverted
        if depth > 6:
            continue
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if kind(cell) in inverting:
                output = pins.get("X", pins.get("Y", ""))
                stack.append((output, inverted ^ inverting[kind(cell)], depth + 1))
    return None

# CHAINS
errors = []
chains = []
chained = set()
for index in range(chain_count):
    net = f"scan_in[{index}]"
    order = []
    inverted = 0
    while True:
        links = scan_inputs(net)
        if len(links) > 1:
            errors.append(f"chain {index}: {net} reaches {len(links)} scan inputs")
            break
        if not links:
            break
        name, step = links[0]
        if name in chained:
            errors.append(f"chain {index}: {name} is reached a second time")
            break
        chained.add(name)
        order.append(name)
        inverted ^= step
        net = instances[name][1].get("Q", "")
    if not order:
        errors.append(f"chain {index}: scan_in[{index}] reaches no scan flop")
        chains.append(None)
        continue
    tail = path_to_port(net, f"scan_out[{index}]")
    if tail is None:
        errors.append(f"chain {index}: {order[-1]} after {len(order)} flops does not reach scan_out[{index}]")
        chains.append(None)
        continue
    chains.append((len(order), inverted ^ tail, order[0], order[-1]))

unchained = [name for name, (cell, pins) in instances.items() if is_scan_flop(cell) and name not in chained]
if unchained:
    errors.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")

# REPORT COMPARISON
def plain(name):
    return name.replace("\\", "").strip()

reported = {}
for number, line in enumerate(open(report_path), 1):
    fields = line.split()
    if not fields or (number == 1 and fields[0] == "chain"):
        continue
    if len(fields) == 5 and fields[0].isdigit() and fields[2].isdigit():
        reported[int(fields[0])] = (int(fields[2]), plain(fields[3]), plain(fields[4]))
    else:
        errors.append(f"chain report line {number} not understood: {line.strip()}")
for index, chain in enumerate(chains):
    if index not in reported:
        errors.append(f"chain {index}: not in the chain report")
    elif chain is not None and (chain[0], plain(chain[2]), plain(chain[3])) != reported[index]:
        errors.append(f"chain {index}: traced {chain[0]} flops {plain(chain[2])} to {plain(chain[3])}, "
                      f"reported {reported[index][0]} flops {reported[index][1]} to {reported[index][2]}")

# A chain that could not be traced is still shifted at its reported length, to show how it fails.
for index, chain in enumerate(chains):
    if chain is not None:
        print(index, chain[0], chain[1], "traced", plain(chain[2]), plain(chain[3]))
    elif index in reported:
        print(index, reported[index][0], 0, "reported", reported[index][1], reported[index][2])
for error in errors:
    print(error, file=sys.stderr)
sys.exit(1 if errors else 0)
EOF
trace_status=$?
cat "$build/chains.txt" "$build/trace.log"
[[ $(wc -l < "$build/chains.txt") -eq $chain_count ]] || fail "lengths known for $(wc -l < "$build/chains.txt") of $chain_count chains"

plusargs=()
while read -r index length inverted source first last; do
  plusargs+=("+length$index=$length" "+inverted$index=$inverted")
done < "$build/chains.txt"

# CELL MODELS
# Icarus keeps four states, and a 0.1 ns clock-to-Q on the kit's flops stops deeper clock branches sampling new data.
sed -E 's/^(\s*)(ihp_dff\w*) \(/\1\2 #(0.1) (/' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell_delayed.v"
[[ $(grep -c 'ihp_dff\w* #(0.1)' "$build/sg13g2_stdcell_delayed.v") -ge 9 ]] || fail "clock-to-Q delay not added to the flop models"

# BUILD
timeout 600 iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$build/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$netlist" \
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
timeout 1800 vvp -n "$build/scan_shift.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1
run_status=$?
cat "$build/run.log"
[[ $run_status -eq 124 ]] && fail "simulation timed out"
[[ $run_status -ne 0 ]] && fail "simulation ended with status $run_status"
grep -qx 'BENCH PASS' "$build/run.log" && ! grep -qx 'BENCH FAIL' "$build/run.log" || fail "the bench did not pass"
[[ $trace_status -eq 0 ]] || fail "the chain trace found faults"
echo PASS
