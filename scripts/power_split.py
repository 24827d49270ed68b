import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

ROOT_MULTIPLEXERS = (
    ("u_occ_smp.u_root_mux.", "clk_smp"),
    ("u_occ_est.u_root_mux.", "clk_est"),
    ("u_pclk_mux.", "pclk"),
)
DOMAINS = ("clk_smp", "clk_est", "pclk")
CONTROLLER_PREFIXES = ("u_occ_smp.", "u_occ_est.", "u_pclk_mux.", "u_pclk_switch.")
TOLERANCE_MW = 0.01
CONTAINER_SHARE = 0.1                   # own registers below this share make a scope a container
TRACE_DEPTH = 64


def fail(message):
    print(f"power_split: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# LIBERTY
def group_body(text, start):
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:start + brace.start()]
    fail("unbalanced braces in a Liberty file")


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+?)\"?\s*;", body)
    return match.group(1).strip() if match else None


def multiplexer_select(function, inputs):
    function = (function or "").replace(" ", "")
    for select in inputs:
        data = [pin for pin in inputs if pin != select]
        forms = {f"(!{select}*{data[0]})+({select}*{data[1]})", f"({data[0]}*!{select})+({data[1]}*{select})"}
        forms |= {f"(!{select}*{data[1]})+({select}*{data[0]})", f"({data[1]}*!{select})+({data[0]}*{select})"}
        forms |= {f"(!{select}&{data[0]})|({select}&{data[1]})", f"(!{select}&{data[1]})|({select}&{data[0]})"}
        if function in forms:
            return select
    return None


def read_cell(body):
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end())
        pins[match.group(1)] = {
            "direction": attribute(pin_body, "direction"),
            "function": attribute(pin_body, "function"),
            "clock": attribute(pin_body, "clock") == "true",
            "gate_clock": attribute(pin_body, "clock_gate_clock_pin") == "true",
            "gate_output": attribute(pin_body, "clock_gate_out_pin") == "true",
        }
    inputs = [pin for pin, item in pins.items() if item["direction"] == "input"]
    outputs = [pin for pin, item in pins.items() if item["direction"] == "output"]
    cell = {"pins": pins, "outputs": set(outputs), "kind": "logic", "clock_pins": []}

    if re.search(r"\bclock_gating_integrated_cell\s*:", body):
        cell["kind"] = "clock gate"
        cell["clock_pins"] = [pin for pin, item in pins.items() if item["gate_clock"]]
        cell["outputs"] = {pin for pin, item in pins.items() if item["gate_output"]}
    elif re.search(r"\bmemory\s*\(", body):
        cell["kind"] = "memory"
        cell["clock_pins"] = [pin for pin, item in pins.items() if item["clock"]]
    elif re.search(r"\b(ff|latch)\s*\(", body):
        cell["kind"] = "register"
        expression = attribute(body, "clocked_on") or attribute(body, "enable") or ""
        cell["clock_pins"] = [pin for pin in re.findall(r"\w+", expression) if pin in pins]
    elif len(inputs) == 3 and len(outputs) == 1 and multiplexer_select(pins[outputs[0]]["function"], inputs):
        cell["kind"] = "multiplexer"
        select = multiplexer_select(pins[outputs[0]]["function"], inputs)
        cell["clock_pins"] = [pin for pin in inputs if pin != select]
    elif len(inputs) == 1 and len(outputs) == 1:
        function = (pins[outputs[0]]["function"] or "").replace(" ", "")
        if function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})'", f"{inputs[0]}'"):
            cell["kind"] = "buffer"
            cell["clock_pins"] = inputs

    if cell["kind"] in ("clock gate", "memory", "register") and not cell["clock_pins"]:
        fail(f"no clock pin found in the Liberty model of a {cell['kind']}")
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        found = 0
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            cells[match.group(1)] = read_cell(group_body(text, match.end()))
            found += 1
        if found == 0:
            fail(f"{path}: no cell")
    return cells


def default_liberty():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set and no --liberty was given")
    library = os.path.join(root, "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(library, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    paths += sorted(glob.glob(os.path.join(library, "sg13g2_sram", "lib", "RM_IHPSG13_*_typ_1p20V_25C.lib")))
    return paths


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = re.sub(r"\s+", "", text[1:])
    return text


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
    ports = set()
    instances = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            continue
        if word == "endmodule":
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
        if word in ("output", "inout", "wire", "supply0", "supply1"):
            continue
        if word == "input":
            declaration = re.match(r"input\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*$", statement)
            if not declaration:
                fail(f"{path}: input declaration not understood: {statement[:80]}")
            name = net_name(declaration.group(4))
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
            continue

        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: statement not understood: {statement[:80]}")
        body = match.group(3)
        pins = {}
        for connection in re.finditer(r"\.([\w$]+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*(?:\[\d+\])?|[^(){}\\]*?)\s*\)", body):
            pins[connection.group(1)] = net_name(connection.group(2))
        if len(re.findall(r"(?<![\w$\\.])\.[\w$]+\s*\(", body)) != len(pins):
            fail(f"{path}: connections not understood: {statement[:80]}")
        instances[net_name(match.group(2))] = (match.group(1), pins)
    if modules != 1:
        fail(f"{path}: {modules} modules, a flat netlist with one module is expected")
    if not instances:
        fail(f"{path}: no cell instance")
    return ports, instances


# CLOCK TRACE
class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.traced = {}
        self.clock_cells = set()
        missing = sorted({cell for cell, _ in instances.values() if cell not in cells})
        if missing:
            fail(f"no Liberty model for {', '.join(missing[:5])}")
        for name, (cell, pins) in instances.items():
            for pin in cells[cell]["outputs"]:
                net = pins.get(pin)
                if net:
                    if net in self.drivers:
                        fail(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)

    def root_domain(self, instance):
        for prefix, domain in ROOT_MULTIPLEXERS:
            if instance.startswith(prefix):
                return domain
        return None

    def trace(self, net, depth=0):
        if net in self.traced:
            return self.traced[net]
        if depth > TRACE_DEPTH:
            fail(f"clock trace through {net} longer than {TRACE_DEPTH} cells")
        if net in self.ports:
            return f"port {net}", None
        if net not in self.drivers:
            fail(f"clock net {net} has no driver")
        instance, _ = self.drivers[net]
        cell_name, pins = self.instances[instance]
        cell = self.cells[cell_name]
        domain = self.root_domain(instance)
        if domain:
            return domain, None
        if cell_name.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
            return "tied", None
        if cell["kind"] not in ("buffer", "clock gate", "multiplexer"):
            fail(f"clock net {net} is driven by {instance} ({cell_name}), not a buffer, clock gate or multiplexer")
        self.clock_cells.add(instance)

        # A multiplexer ahead of the roots joins its inputs' clocks, which then classify as neither domain.
        roots = set()
        gate = instance if cell["kind"] == "clock gate" else None
        for pin in cell["clock_pins"]:
            if not pins.get(pin):
                fail(f"{instance} has no net on its clock input {pin}")
            root, above = self.trace(pins[pin], depth + 1)
            roots.add(root)
            gate = gate or above
        if len(roots) == 1:
            result = (roots.pop(), gate)
        else:
            names = sorted(root[5:] if root.startswith("port ") else root for root in roots)
            prefix = "port " if all(root.startswith("port ") for root in roots) else ""
            result = (prefix + "+".join(names), gate)
        self.traced[net] = result
        return result


# UNITS
def scopes(name):
    parts = []
    depth = 0
    current = ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    return parts


def unit_names(registers):
    own = defaultdict(int)
    below = defaultdict(int)
    for name in registers:
        parts = scopes(name)
        if len(parts) == 1:
            own[parts[0]] += 1
        elif len(parts) > 1:
            below[parts[0]] += 1
    containers = {scope for scope in below if own[scope] < CONTAINER_SHARE * (own[scope] + below[scope])}

    units = {}
    for name in registers:
        parts = scopes(name)
        if not parts:
            units[name] = "top level"
        elif parts[0] in containers and len(parts) > 1:
            units[name] = f"{parts[0]}.{parts[1]}"
        else:
            units[name] = parts[0]
    return units


# POWER TABLE
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def read_power(path):
    text = read_text(path)
    if not text.endswith("\n"):
        fail(f"{path}: last line has no line end, the table is truncated")
    lines = text.splitlines()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        fail(f"{path}: header is not {' '.join(COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: power not a number: {line[:80]}")
        if fields[0] in power:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], values)
    if not power:
        fail(f"{path}: no instance")
    return power


def report_total(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        return float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power_mw figure in {path}: {error}")


class Sum:
    def __init__(self):
        self.count = 0
        self.values = [0.0, 0.0, 0.0, 0.0]

    def add(self, values):
        self.count += 1
        self.values = [total + value for total, value in zip(self.values, values)]

    def merge(self, other):
        self.count += other.count
        self.values = [total + value for total, value in zip(self.values, other.values)]

    def mw(self, index=3):
        return self.values[index] * 1e3


# SPLIT
def split(args):
    cells = read_liberty(args.liberty or default_liberty())
    ports, instances = read_netlist(args.netlist)
    power = read_power(args.instances)
    total_mw = report_total(args.report)
    design = Design(ports, instances, cells)

    only_power = sorted(set(power) - set(instances))
    only_netlist = sorted(set(instances) - set(power))
    if only_power or only_netlist:
        fail(f"the power table and the netlist differ: {len(only_power)} instances only in the table "
             f"{only_power[:3]}, {len(only_netlist)} only in the netlist {only_netlist[:3]}")
    for name, (cell, _) in instances.items():
        if power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {power[name][0]} in the power table")

    registers = {}
    memories = {}
    unclassified = []
    for name, (cell, pins) in sorted(instances.items()):
        kind = cells[cell]["kind"]
        if kind == "register":
            net = pins.get(cells[cell]["clock_pins"][0])
            root, gate = design.trace(net) if net else ("unconnected", None)
            if root in DOMAINS:
                registers[name] = (f"{'gated' if gate else 'ungated'} {root}", root, gate)
            elif root.startswith("port "):
                registers[name] = (f"other, {root[5:]} ahead of the root", root[5:], None)
            else:
                unclassified.append(f"{name} (clock {root})")
        elif kind == "memory":
            clocks = []
            for pin in cells[cell]["clock_pins"]:
                net = pins.get(pin)
                if net and not re.match(r"\d*'[bh]", net):
                    root, gate = design.trace(net)
                    if root != "tied":
                        clocks.append(f"{pin} {root}{' gated' if gate else ''}")
            if not clocks:
                unclassified.append(f"{name} (memory without a clock)")
            memories[name] = ", ".join(clocks)
    for line in unclassified[:10]:
        print(f"power_split: register not classified: {line}", file=sys.stderr)
    if unclassified:
        fail(f"{len(unclassified)} registers or memories not classified")
    if not registers or not memories:
        fail(f"{len(registers)} registers and {len(memories)} memories found, both must be present")

    units = unit_names(registers)
    by_kind = defaultdict(Sum)
    by_unit = defaultdict(lambda: {"all": Sum(), "gated": Sum(), "ungated": Sum(), "domains": set()})
    by_gate = defaultdict(lambda: {"copies": Sum(), "registers": 0, "domain": ""})
    rest = defaultdict(Sum)
    memory_rows = []
    register_sum = Sum()
    memory_sum = Sum()
    grand = Sum()

    copy_of = {gate: domain for _, domain, gate in registers.values() if gate}
    for name, (cell, values) in power.items():
        grand.add(values)
        if name in registers:
            kind, domain, gate = registers[name]
            by_kind[kind].add(values)
            register_sum.add(values)
            unit = by_unit[units[name]]
            unit["all"].add(values)
            unit["gated" if gate else "ungated"].add(values)
            unit["domains"].update(domain.split("+"))
            if gate:
                by_gate[re.sub(r"_clone\d+$", "", gate)]["registers"] += 1
        elif name in memories:
            memory_sum.add(values)
            memory_rows.append((name, cell, memories[name], values))
        elif cells[cell]["kind"] == "clock gate" and name in copy_of:
            gate = by_gate[re.sub(r"_clone\d+$", "", name)]
            gate["copies"].add(values)
            gate["domain"] = copy_of[name]
        elif name.startswith(CONTROLLER_PREFIXES):
            rest["controllers, root switches and root multiplexers"].add(values)
        elif name in design.clock_cells and re.search(r"_pad\d*$", name):
            rest["clock skew padding buffers"].add(values)
        elif name in design.clock_cells:
            rest["clock tree and port buffers"].add(values)
        elif cells[cell]["kind"] == "clock gate":
            fail(f"clock gate {name} drives no register")
        else:
            rest["other logic"].add(values)

    rows = []
    lines = []
    source = f"Generated by scripts/power_split.py from {args.instances} and {args.netlist}, total from {args.report}."
    lines.append(source)

    def heading(title, *columns):
        lines.append("")
        lines.append(title)
        lines.append("  ".join(columns))

    def row(table, name, detail, count, values, gated="", ungated=""):
        power_mw = [f"{value * 1e3:.4f}" for value in (values[0], values[1], values[3])]
        rows.append([table, name, detail, str(count), str(gated), str(ungated)] + power_mw)

    # SRAMS AND REGISTERS
    heading("REGISTERS AND SRAMS", f"{'part':40}", f"{'cells':>6}", f"{'internal':>9}", f"{'switching':>9}",
            f"{'total mW':>9}", f"{'share':>6}")
    both = Sum()
    both.merge(register_sum)
    both.merge(memory_sum)
    for label, item in (("SRAM macros", memory_sum), ("registers", register_sum), ("registers and SRAMs", both)):
        lines.append(f"{label:40}  {item.count:6d}  {item.mw(0):9.3f}  {item.mw(1):9.3f}  {item.mw():9.3f}  "
                     f"{100 * item.mw() / total_mw:5.1f}%")
        row("part", label, "", item.count, item.values)

    # SRAMS BY INSTANCE
    heading("SRAM MACROS", f"{'instance':24}", f"{'macro':34}", f"{'clocks':34}", f"{'internal':>9}",
            f"{'switching':>9}", f"{'total mW':>9}")
    for name, cell, clocks, values in sorted(memory_rows):
        lines.append(f"{name:24}  {cell:34}  {clocks:34}  {values[0] * 1e3:9.3f}  {values[1] * 1e3:9.3f}  "
                     f"{values[3] * 1e3:9.3f}")
        row("sram", name, f"{cell}, {clocks}", 1, values)

    # REGISTERS BY KIND
    heading("REGISTERS BY KIND", f"{'kind':42}", f"{'count':>6}", f"{'internal':>9}", f"{'switching':>9}",
            f"{'total mW':>9}", f"{'uW each':>8}")
    kinds = [f"{state} {domain}" for state in ("gated", "ungated") for domain in DOMAINS]
    kinds += sorted(kind for kind in by_kind if kind.startswith("other"))
    gated = Sum()
    ungated = Sum()
    for kind in kinds:
        (gated if kind.startswith("gated") else ungated).merge(by_kind[kind])
    summary = [(kind, by_kind[kind]) for kind in kinds]
    summary += [("gated, all domains", gated), ("ungated, all domains and other", ungated)]
    for label, item in summary:
        each = item.mw() * 1e3 / item.count if item.count else 0.0
        lines.append(f"{label:42}  {item.count:6d}  {item.mw(0):9.3f}  {item.mw(1):9.3f}  {item.mw():9.3f}  "
                     f"{each:8.2f}")
        row("kind", label, "", item.count, item.values)

    # REGISTERS BY UNIT
    heading("REGISTERS BY UNIT", f"{'unit':40}", f"{'domains':18}", f"{'count':>6}", f"{'gated':>6}",
            f"{'ungated':>7}", f"{'gated mW':>9}", f"{'ungated mW':>10}", f"{'total mW':>9}")
    for name, unit in sorted(by_unit.items(), key=lambda item: -item[1]["all"].values[3]):
        domains = "+".join(sorted(unit["domains"]))
        lines.append(f"{name:40}  {domains:18}  {unit['all'].count:6d}  {unit['gated'].count:6d}  "
                     f"{unit['ungated'].count:7d}  {unit['gated'].mw():9.3f}  {unit['ungated'].mw():10.3f}  "
                     f"{unit['all'].mw():9.3f}")
        row("unit", name, domains, unit["all"].count, unit["all"].values, unit["gated"].count, unit["ungated"].count)

    # CLOCK GATES
    heading("CLOCK GATES", f"{'gate':58}", f"{'domain':8}", f"{'copies':>6}", f"{'registers':>9}",
            f"{'total mW':>9}")
    copies = Sum()
    for name, gate in sorted(by_gate.items()):
        copies.merge(gate["copies"])
        lines.append(f"{name:58}  {gate['domain']:8}  {gate['copies'].count:6d}  {gate['registers']:9d}  "
                     f"{gate['copies'].mw():9.3f}")
        row("gate", name, f"{gate['domain']}, {gate['registers']} registers", gate["copies"].count,
            gate["copies"].values)
    lines.append(f"{'all gates':58}  {'':8}  {copies.count:6d}  {gated.count:9d}  {copies.mw():9.3f}")

    # REST OF THE BLOCK
    heading("REST OF THE BLOCK", f"{'part':52}", f"{'cells':>6}", f"{'total mW':>9}")
    for label in ("clock tree and port buffers", "clock skew padding buffers",
                  "controllers, root switches and root multiplexers", "other logic"):
        item = rest[label]
        lines.append(f"{label:52}  {item.count:6d}  {item.mw():9.3f}")
        row("rest", label, "", item.count, item.values)

    # CHECK
    parts = Sum()
    for item in [register_sum, memory_sum, copies] + list(rest.values()):
        parts.merge(item)
    difference = parts.mw() - total_mw
    passed = abs(difference) <= TOLERANCE_MW and parts.count == grand.count
    lines.append("")
    lines.append("CHECK")
    lines.append(f"sum of rows {parts.mw():.3f} mW in {parts.count} cells, power report total {total_mw:.3f} mW, "
                 f"difference {difference:+.4f} mW (limit {TOLERANCE_MW} mW): {'pass' if passed else 'FAIL'}")
    lines.append(f"registers {register_sum.count}: gated {gated.count}, ungated {ungated.count}, "
                 f"unclassified {len(unclassified)}")
    masters = defaultdict(int)
    for name in registers:
        masters[instances[name][0]] += 1
    lines.append("register masters: " + ", ".join(f"{cell} {count}" for cell, count in sorted(masters.items())))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write(f"# {source}\n")
            handle.write("table\tname\tdetail\tcells\tgated\tungated\tinternal_mw\tswitching_mw\ttotal_mw\n")
            for item in rows:
                handle.write("\t".join(item) + "\n")
    if not passed:
        fail(f"the rows sum to {parts.mw():.3f} mW against {total_mw:.3f} mW in the power report")


def main():
    parser = argparse.ArgumentParser(description="Power of registers, SRAMs and clock gates by unit and kind.")
    parser.add_argument("--instances", required=True, help="sign-off power instance table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--report", help="sign-off report.json that states the total (default: beside power/)")
    parser.add_argument("--liberty", action="append", help="Liberty file, repeatable (default: the PDK's typical)")
    parser.add_argument("--output", help="text table")
    parser.add_argument("--tsv", help="the same rows as a TSV")
    args = parser.parse_args()
    if not args.report:
        args.report = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.instances))), "report.json")
    split(args)


if __name__ == "__main__":
    main()
