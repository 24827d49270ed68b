import argparse
import re
import sys
from collections import defaultdict

PORTS = ["clk_smp", "clk_est", "pclk", "scan_clk"]
GATE_CELL = "sg13g2_slgcp_1"
BENCH_PREFIX = "fornacite_ce_tb.dut."
COUNTER_SUFFIX = ".gate_activity_counter"
LOW_SHARE = 0.25
DECLARATIONS = ("wire", "input", "output", "inout", "reg", "supply0", "supply1", "parameter", "localparam")


def fail(message):
    print(f"gate_activity: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    return re.sub(r"\s+", "", text).replace("\\", "")


# NETLIST
def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read netlist: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    instances = {}
    aliases = {}
    modules = 0
    inside = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            inside = False
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            modules += 1
            inside = True
            continue
        if not inside:
            fail(f"netlist statement outside a module: {statement[:80]}")
        keyword = statement.split()[0]
        if keyword in DECLARATIONS:
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]:]+)\s*(\[\d+\])?\s*=\s*(\\\S+|[\w\[\]:]+)\s*(\[\d+\])?",
                                 statement)
            if not match:
                fail(f"netlist assign not understood: {statement[:80]}")
            left = net_name(match.group(1) + (match.group(2) or ""))
            right = net_name(match.group(3) + (match.group(4) or ""))
            aliases[left] = right
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            fail(f"netlist statement not understood: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", body):
            depth = 1
            position = pin.end()
            while depth > 0:
                if position >= len(body):
                    fail(f"unbalanced pin list on {name}")
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            pins[pin.group(1)] = net_name(body[pin.end():position - 1])
        if not pins:
            fail(f"instance without pins: {name}")
        instances[name.lstrip("\\")] = (cell, pins)
    if modules != 1:
        fail(f"expected one flat module in the netlist, found {modules}")
    if not instances:
        fail("no instances in the netlist")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for name, (cell, pins) in instances.items():
        for pin in pins:
            pins[pin] = resolve(pins[pin])
    return instances


def kind_of(cell):
    if re.match(r"sg13g2_s?df", cell):
        return "flop"
    if re.match(r"sg13g2_s?dl", cell):
        return "latch"
    if cell.startswith("RM_"):
        return "macro"
    if cell == GATE_CELL:
        return "gate"
    return "other"


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def index_nets(instances):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell, pin)
            else:
                loads[net].append((name, cell, pin))
    return drivers, loads


# Static trace of a clock net back to the ports, through gates, multiplexers and buffers.
def trace_ports(net, instances, drivers, depth=0):
    if net in PORTS:
        return {net}
    if depth > 20 or net not in drivers:
        return set()
    name, cell, pin = drivers[net]
    inputs = instances[name][1]
    if cell == GATE_CELL:
        sources = [inputs["CLK"]]
    elif cell.startswith("sg13g2_mux2"):
        sources = [inputs["A0"], inputs["A1"]]
    elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", cell):
        sources = [inputs["A"]]
    else:
        return set()
    found = set()
    for source in sources:
        found |= trace_ports(source, instances, drivers, depth + 1)
    return found


def static_domain(net, instances, drivers):
    ports = trace_ports(net, instances, drivers)
    functional = [port for port in PORTS if port in ports and port != "scan_clk"]
    if functional:
        return "/".join(functional)
    return "/".join(port for port in PORTS if port in ports) or "unknown"


# SIMULATION LOG
def read_activity(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read simulation log: {error}")
    activity = {}
    window = None
    for line in lines:
        if line.startswith("GATE_ACTIVITY"):
            fields = line.split()
            if len(fields) != 9 or not all(field.isdigit() for field in fields[2:]):
                fail(f"activity line not understood: {line}")
            path_name = fields[1]
            if not path_name.startswith(BENCH_PREFIX) or not path_name.endswith(COUNTER_SUFFIX):
                fail(f"activity from an unexpected scope: {path_name}")
            gate = path_name[len(BENCH_PREFIX):-len(COUNTER_SUFFIX)] + ".u_cell"
            if gate in activity:
                fail(f"activity reported twice for {gate}")
            numbers = [int(field) for field in fields[2:]]
            activity[gate] = {
                "edges": numbers[0],
                "pulses": numbers[1],
                "latched": numbers[2],
                "coincident": dict(zip(PORTS, numbers[3:])),
            }
        elif line.startswith("GATE_WINDOW"):
            fields = line.split()
            if len(fields) != 8 or window is not None:
                fail(f"window line not understood or repeated: {line}")
            window = {
                "opened": float(fields[1]),
                "closed": float(fields[2]),
                "openings": int(fields[3]),
                "edges": dict(zip(PORTS, (int(field) for field in fields[4:]))),
            }
    if window is None:
        fail("no GATE_WINDOW line in the simulation log")
    if window["opened"] < 0:
        fail("the resets were never all released, so the window never opened")
    if window["openings"] != 1:
        fail(f"a reset was asserted again during the run ({window['openings']} windows), the window is not one span")
    if not activity:
        fail("no GATE_ACTIVITY line in the simulation log")
    return activity, window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--tsv", required=True)
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    drivers, loads = index_nets(instances)
    activity, window = read_activity(arguments.log)

    gates = sorted(name for name, (cell, pins) in instances.items() if cell == GATE_CELL)
    if not gates:
        fail(f"no {GATE_CELL} instance in {arguments.netlist}")

    # NAME MATCH
    missing = [gate for gate in gates if gate not in activity]
    extra = sorted(gate for gate in activity if gate not in gates)
    for gate in missing:
        print(f"gate_activity: netlist gate without activity: {gate}", file=sys.stderr)
    for gate in extra:
        print(f"gate_activity: simulated gate not in the netlist: {gate}", file=sys.stderr)
    if missing or extra:
        fail(f"{len(missing)} netlist gates without activity, {len(extra)} simulated gates not in the netlist")

    # ROWS
    rows = []
    for gate in gates:
        cell, pins = instances[gate]
        record = activity[gate]
        edges = record["edges"]
        if record["pulses"] != record["latched"]:
            fail(f"{gate}: {record['pulses']} gated pulses but the enable was held at {record['latched']} edges")
        if edges > 0:
            domain = max(PORTS, key=lambda port: record["coincident"][port])
            if record["coincident"][domain] != edges:
                fail(f"{gate}: only {record['coincident'][domain]} of {edges} edges fall on a port edge")
            share = record["pulses"] / edges
        else:
            domain = static_domain(pins["CLK"], instances, drivers)
            share = None
        counts = defaultdict(int)
        others = defaultdict(int)
        for load, load_cell, load_pin in loads.get(pins["GCLK"], []):
            kind = kind_of(load_cell)
            if kind in ("flop", "latch", "macro"):
                counts[kind] += 1
            else:
                others[load_cell] += 1
        rows.append({
            "gate": gate,
            "domain": domain,
            "edges": edges,
            "pulses": record["pulses"],
            "share": share,
            "registers": counts["flop"] + counts["latch"],
            "macros": counts["macro"],
            "other": ",".join(f"{cell}:{count}" for cell, count in sorted(others.items())) or "-",
        })

    rows.sort(key=lambda row: (-1.0 if row["share"] is None else row["share"], row["gate"]))

    # TSV
    with open(arguments.tsv, "w") as handle:
        handle.write("gate\tdomain\tedges\tenabled_share\tregisters\tpulses\tmacros\tother_loads\n")
        for row in rows:
            share = "NA" if row["share"] is None else f"{row['share']:.4f}"
            handle.write(f"{row['gate']}\t{row['domain']}\t{row['edges']}\t{share}\t{row['registers']}\t"
                         f"{row['pulses']}\t{row['macros']}\t{row['other']}\n")

    # DOMAIN TOTALS
    flops_by_domain = defaultdict(int)
    for name, (cell, pins) in instances.items():
        if kind_of(cell) in ("flop", "latch"):
            clock = pins.get("CLK", pins.get("GATE", pins.get("GATE_N")))
            if clock is None:
                fail(f"register {name} ({cell}) has no clock pin")
            flops_by_domain[static_domain(clock, instances, drivers)] += 1

    print(f"window: {window['opened']:.3f} ns (all three resets released) to {window['closed']:.3f} ns (end of run)")
    print("port edges in the window: " + ", ".join(f"{port} {window['edges'][port]}" for port in PORTS))
    print(f"gates: {len(rows)} in the netlist, all with activity")
    print()
    print(f"{'domain':<10} {'gates':>5} {'gated regs':>10} {'weighted share':>14} {'effective regs':>14} "
          f"{'domain regs':>11} {'domain clocked':>14}")
    for domain in sorted({row["domain"] for row in rows} | set(flops_by_domain)):
        members = [row for row in rows if row["domain"] == domain]
        timed = [row for row in members if row["share"] is not None]
        registers = sum(row["registers"] for row in members)
        effective = sum(row["registers"] * row["share"] for row in timed)
        timed_registers = sum(row["registers"] for row in timed)
        weighted = f"{effective / timed_registers:.4f}" if timed_registers else "NA"
        total = flops_by_domain.get(domain, 0)
        clocked = f"{(total - timed_registers + effective) / total:.4f}" if total and timed_registers == registers else "NA"
        print(f"{domain:<10} {len(members):>5} {registers:>10} {weighted:>14} {effective:>14.1f} {total:>11} {clocked:>14}")

    print()
    holders = [row for row in rows if row["registers"] > 0]
    print("least enabled gates that clock registers (share, registers, gate):")
    for row in holders[:20]:
        share = "NA" if row["share"] is None else f"{row['share']:.4f}"
        print(f"  {share:>7} {row['registers']:>5}  {row['gate']}")
    network = [row for row in rows if row["registers"] == 0]
    print("gates without registers (root switches, capture gates):")
    for row in network:
        share = "NA" if row["share"] is None else f"{row['share']:.4f}"
        print(f"  {share:>7} {row['domain']:<16} {row['other']:<18} {row['gate']}")

    low = [row for row in holders if row["share"] is not None and row["share"] < LOW_SHARE]
    print()
    print(f"gates that clock registers and are enabled in less than {LOW_SHARE:.0%} of their edges: {len(low)}, "
          f"with {sum(row['registers'] for row in low)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
