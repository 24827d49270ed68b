import argparse
import json
import re
import sys
from collections import defaultdict

ROOTS = {"smp_root": "clk_smp", "est_root": "clk_est"}
BENCH_PREFIX = "fornacite_ce_tb.dut."
FLOP_POWER_UW = 4.0                     # one register clock pin at full rate, typical
COPY_POWER_UW = 3.1                     # one gate copy, every edge, typical
COST_RATIO = 1.5
NET_MINIMUM_UW = 15.0
SLACK_MINIMUM_NS = 1.4                  # 1 ns kept at the gate, whose copy clocks about 0.4 ns earlier with its setup


def fail(message):
    print(f"gating_candidates: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ENABLE GROUPS FROM THE GENERIC NETLIST
def enable_groups(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = design.get("modules", {})
    if "fornacite_ce" not in modules:
        fail("no fornacite_ce module in the generic netlist")
    top = modules["fornacite_ce"]

    names = defaultdict(list)
    for name, wire in top["netnames"].items():
        for bit in wire["bits"]:
            if isinstance(bit, int):
                names[bit].append((wire.get("hide_name", 0), len(name), name))

    def net(bit):
        if bit not in names:
            fail(f"net bit {bit} has no name")
        return min(names[bit])[2]

    groups = defaultdict(list)
    flops = {}
    for name, cell in top["cells"].items():
        kind = cell["type"]
        if "DFF" not in kind:
            continue
        if not kind.startswith(("$_DFF_", "$_DFFE_", "$_SDFF_", "$_SDFFE_")):
            fail(f"flop of an unexpected kind: {name} {kind}")
        clock = net(cell["connections"]["C"][0])
        flops[name] = clock
        if clock in ROOTS and "E" in cell["connections"]:
            if not kind.startswith("$_DFFE_") or not kind.endswith("P_"):
                fail(f"enable flop of an unexpected kind: {name} {kind}")
            groups[(clock, cell["connections"]["E"][0])].append(name)
    if not groups:
        fail("no enable flops on smp_root or est_root")
    # An enable net named by the RTL may survive mapping, and the timing step looks for it.
    enable_names = {}
    for key in groups:
        name = net(key[1])
        if not name.startswith("$"):
            enable_names[key] = name
    return groups, flops, enable_names


# PROBE LOG
def probe_counts(path):
    window = None
    counters = []
    for line in read_lines(path):
        if line.startswith("LOAD_WINDOW"):
            fields = line.split()
            if len(fields) != 6 or window is not None:
                fail(f"window line not understood or repeated: {line}")
            window = {"openings": int(fields[3]), "clk_smp": int(fields[4]), "clk_est": int(fields[5])}
        elif line.startswith("LOAD_ENABLE"):
            parts = line.split(" | ", 2)
            fields = parts[0].split()
            if len(parts) != 3 or len(fields) != 7 or not all(field.isdigit() for field in fields[2:]):
                fail(f"probe line not understood: {line}")
            scope = fields[1]
            if not scope.startswith(BENCH_PREFIX):
                fail(f"probe from an unexpected scope: {scope}")
            instance, _, label = scope[len(BENCH_PREFIX):].rpartition(".")
            edges, loads, changes, strays, unknown = (int(field) for field in fields[2:])
            counters.append({
                "instance": instance, "label": label, "edges": edges, "loads": loads, "changes": changes,
                "strays": strays, "unknown": unknown, "registers": parts[1].split(), "condition": parts[2].strip(),
            })
    if window is None:
        fail("no LOAD_WINDOW line in the simulation log")
    if window["openings"] != 1:
        fail(f"the resets were released {window['openings']} times, the window is not one span")
    if not counters:
        fail("no LOAD_ENABLE line in the simulation log")
    return window, counters


def register_flops(instance, register, flops):
    prefix = instance
    while register.startswith("../"):
        register = register[3:]
        prefix = prefix.rpartition(".")[0]
    full = f"{prefix}.{register}" if prefix else register
    pattern = re.compile(re.escape(full) + r"(\[\d+\])?_reg$")
    if register.endswith("]"):
        pattern = re.compile(re.escape(full) + r"_reg$")
    return sorted(name for name in flops if pattern.match(name))


# Nets of the condition's own signals, for the timing step. Localparams and enum values are in capitals.
def enable_nets(counter, generic):
    nets = [generic] if generic else []
    condition = re.sub(r"\d+'[bdh][0-9a-fA-F_]+", " ", counter["condition"])
    for word in re.findall(r"[A-Za-z_]\w*", condition):
        if word.isupper() or word == "inside":
            continue
        name = f"{counter['instance']}.{word}"
        if name not in nets:
            nets.append(name)
    return nets


def write_groups(args):
    groups, flops, enable_names = enable_groups(args.enables)
    window, counters = probe_counts(args.log)

    owner = {}
    for key, members in groups.items():
        for member in members:
            owner[member] = key

    rows = []
    gated = 0
    covered = defaultdict(set)
    for counter in counters:
        names = []
        for register in counter["registers"]:
            found = register_flops(counter["instance"], register, flops)
            if not found:
                fail(f"{counter['instance']}.{counter['label']}: no flop of {register} in the netlist")
            names += found
        if counter["strays"]:
            fail(f"{counter['instance']}.{counter['label']}: the registers changed after {counter['strays']} edges "
                 f"with '{counter['condition']}' low, so it is not their load condition")
        if counter["unknown"]:
            fail(f"{counter['instance']}.{counter['label']}: the condition was unknown at {counter['unknown']} edges")
        # A group already behind a gate of its own drops out of the candidates.
        if all(flops[name] not in ROOTS for name in names):
            gated += 1
            continue
        keys = {owner.get(name) for name in names}
        if None in keys or len(keys) != 1:
            stray = [name for name in names if name not in owner]
            fail(f"{counter['instance']}.{counter['label']}: registers not in one enable group "
                 f"({len(keys)} groups, ungrouped {stray[:3]})")
        key = keys.pop()
        domain = ROOTS[key[0]]
        if counter["edges"] != window[domain]:
            fail(f"{counter['instance']}.{counter['label']}: {counter['edges']} edges against {window[domain]} "
                 f"{domain} edges in the window")
        if covered[key] & set(names):
            fail(f"{counter['instance']}.{counter['label']}: registers counted twice")
        covered[key] |= set(names)
        rows.append((domain, counter, names, " ".join(enable_nets(counter, enable_names.get(key)))))

    missing = [key for key, members in groups.items() if covered[key] != set(members)]
    for key in missing:
        left = sorted(set(groups[key]) - covered[key])
        print(f"gating_candidates: enable group without a probe: {len(left)} flops such as {left[:3]}", file=sys.stderr)
    if missing:
        fail(f"{len(missing)} enable groups have no probe")

    with open(args.groups, "w") as handle:
        handle.write("group\tdomain\tinstance\tregisters\tcondition\tbits\tedges\tloads\tenable_nets\tflops\n")
        for index, (domain, counter, names, enable_net) in enumerate(rows):
            handle.write("\t".join([
                f"g{index:02d}", domain, counter["instance"], " ".join(counter["registers"]), counter["condition"],
                str(len(names)), str(counter["edges"]), str(counter["loads"]), enable_net, " ".join(names),
            ]) + "\n")
    bits = sum(len(row[2]) for row in rows)
    print(f"gating_candidates: {len(rows)} groups, {bits} registers, {gated} groups already gated, window {window['clk_smp']} clk_smp and "
          f"{window['clk_est']} clk_est edges")


# TABLE
def read_tsv(path, key):
    lines = read_lines(path)
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    table = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: line not understood: {line[:80]}")
        row = dict(zip(header, fields))
        table[row[key]] = row
    return table


# Single-cycle broadcast registers of the refinement correlator, loaded on every pulse of a pass.
BROADCAST = {("u_ref_aligner", "emit")}


def decide(row):
    reasons = []
    if (row["instance"], row["condition"]) in BROADCAST:
        return "leave", "broadcast register of the refinement correlator, loads every pulse"
    if row["saving"] < COST_RATIO * row["cost"]:
        reasons.append(f"saving under {COST_RATIO} x copies")
    if row["net"] < NET_MINIMUM_UW:
        reasons.append(f"net under {NET_MINIMUM_UW:.0f} uW")
    if row["slack"] is None:
        reasons.append("enable timing not found")
    elif row["slack"] < SLACK_MINIMUM_NS:
        reasons.append(f"enable slack under {SLACK_MINIMUM_NS} ns")
    if reasons:
        return "leave", ", ".join(reasons)
    return "gate", ""


def write_table(args):
    groups = read_tsv(args.groups, "group")
    copies = read_tsv(args.copies, "group")
    timing = read_tsv(args.timing, "group")
    rows = []
    for name, group in groups.items():
        if name not in copies or name not in timing:
            fail(f"group {name} has no copy count or no timing")
        bits = int(group["bits"])
        share = int(group["loads"]) / int(group["edges"])
        count = int(copies[name]["copies"])
        saving = bits * FLOP_POWER_UW * (1.0 - share)
        cost = count * COPY_POWER_UW
        slack = timing[name]["slack"]
        row = {
            "group": name, "domain": group["domain"], "instance": group["instance"],
            "registers": group["registers"], "condition": group["condition"], "bits": bits, "share": share,
            "copies": count, "saving": saving, "cost": cost, "net": saving - cost,
            "slack": None if slack == "none" else float(slack), "through": timing[name]["through"],
        }
        row["decision"], row["reason"] = decide(row)
        rows.append(row)
    rows.sort(key=lambda row: -row["net"])

    header = ["Group", "Clock", "Instance", "Registers", "Load condition", "n", "s", "Copies", "Saving uW",
              "Cost uW", "Net uW", "Slack ns", "Decision"]
    cells = []
    for row in rows:
        slack = "n/a" if row["slack"] is None else f"{row['slack']:+.3f}"
        if row["through"] == "D":
            slack += " (D)"
        decision = row["decision"] + (f" ({row['reason']})" if row["reason"] else "")
        cells.append([row["group"], row["domain"], row["instance"], row["registers"], f"``{row['condition']}``",
                      str(row["bits"]), f"{row['share']:.3f}", str(row["copies"]), f"{row['saving']:.1f}",
                      f"{row['cost']:.1f}", f"{row['net']:.1f}", slack, decision])
    widths = [max(len(header[i]), *(len(line[i]) for line in cells)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    with open(args.rst, "w") as handle:
        handle.write(f".. Generated by scripts/gating_candidates.py.\n\n{rule}\n")
        handle.write(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for line in cells:
            handle.write(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
    gated = [row for row in rows if row["decision"] == "gate"]
    print(f"gating_candidates: {len(rows)} groups, {len(gated)} to gate with {sum(r['bits'] for r in gated)} "
          f"registers, {sum(r['copies'] for r in gated)} copies, net {sum(r['net'] for r in gated):.1f} uW")
    for row in rows:
        print(f"{row['group']} {row['instance']:34} {row['condition'][:40]:40} n={row['bits']:3} s={row['share']:.3f} "
              f"copies={row['copies']:2} net={row['net']:7.1f} slack={row['slack']} {row['decision']} {row['reason']}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    groups = commands.add_parser("groups")
    groups.add_argument("--enables", required=True)
    groups.add_argument("--log", required=True)
    groups.add_argument("--groups", required=True)
    table = commands.add_parser("table")
    table.add_argument("--groups", required=True)
    table.add_argument("--copies", required=True)
    table.add_argument("--timing", required=True)
    table.add_argument("--rst", required=True)
    args = parser.parse_args()
    if args.command == "groups":
        write_groups(args)
    else:
        write_table(args)


if __name__ == "__main__":
    main()
