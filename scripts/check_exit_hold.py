import re
import sys
from collections import Counter, defaultdict

# Each root multiplexer, with the reset pin of its domain.
ROOTS = {
    "clk_smp": ("u_occ_smp.u_root_mux.u_cell", "rst_smp_n"),
    "clk_est": ("u_occ_est.u_root_mux.u_cell", "rst_est_n"),
    "pclk": ("u_pclk_mux.u_cell", "presetn"),
}
INPUTS = ["rst_smp_n", "rst_est_n", "presetn", "scan_mode", "scan_en", "apb_psel"]

# CIR store B's read port follows apb_psel while presetn is low, so its enable is checked with apb_psel at 0.
PORT_DRIVEN = {("u_cir_ram_b.u_sram", "B"): {"apb_psel": 0}}

SCAN_MODE_LEVELS = [0, 1, None]
DECLARATIONS = ("wire", "input", "output", "inout", "reg", "supply0", "supply1", "parameter", "localparam")
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
FLOP_CELLS = ("sg13g2_sdfrbpq", "sg13g2_dfrbpq")
GATE_CELL = "sg13g2_slgcp"
PHYSICAL_CELLS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")
BUFFERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate4sd3")


def fail(message):
    print(f"check_exit_hold: {message}", file=sys.stderr)
    print("EXIT HOLD FAIL")
    sys.exit(1)


def net_name(text):
    return re.sub(r"\s+", "", text).replace("\\", "")


def level_name(level):
    return "falling" if level is None else str(level)


# THREE-VALUED LOGIC
# Values are 0, 1 and None for unknown.
def t_not(a):
    return None if a is None else 1 - a


def t_and(*values):
    if 0 in values:
        return 0
    return None if None in values else 1


def t_or(*values):
    if 1 in values:
        return 1
    return None if None in values else 0


def t_xor(a, b):
    return None if a is None or b is None else a ^ b


def t_mux(select, a0, a1):
    if select == 0:
        return a0
    if select == 1:
        return a1
    return a0 if a0 == a1 else None


LOGIC = {
    "sg13g2_a21o": (("A1", "A2", "B1"), lambda a1, a2, b1: t_or(t_and(a1, a2), b1)),
    "sg13g2_a21oi": (("A1", "A2", "B1"), lambda a1, a2, b1: t_not(t_or(t_and(a1, a2), b1))),
    "sg13g2_a221oi": (("A1", "A2", "B1", "B2", "C1"),
                      lambda a1, a2, b1, b2, c1: t_not(t_or(t_and(a1, a2), t_and(b1, b2), c1))),
    "sg13g2_a22oi": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: t_not(t_or(t_and(a1, a2), t_and(b1, b2)))),
    "sg13g2_and2": (("A", "B"), t_and),
    "sg13g2_and3": (("A", "B", "C"), t_and),
    "sg13g2_and4": (("A", "B", "C", "D"), t_and),
    "sg13g2_buf": (("A",), lambda a: a),
    "sg13g2_dlygate4sd3": (("A",), lambda a: a),
    "sg13g2_inv": (("A",), t_not),
    "sg13g2_mux2": (("S", "A0", "A1"), t_mux),
    "sg13g2_nand2": (("A", "B"), lambda a, b: t_not(t_and(a, b))),
    "sg13g2_nand2b": (("A_N", "B"), lambda a_n, b: t_not(t_and(t_not(a_n), b))),
    "sg13g2_nand3": (("A", "B", "C"), lambda a, b, c: t_not(t_and(a, b, c))),
    "sg13g2_nand3b": (("A_N", "B", "C"), lambda a_n, b, c: t_not(t_and(t_not(a_n), b, c))),
    "sg13g2_nand4": (("A", "B", "C", "D"), lambda a, b, c, d: t_not(t_and(a, b, c, d))),
    "sg13g2_nor2": (("A", "B"), lambda a, b: t_not(t_or(a, b))),
    "sg13g2_nor2b": (("A", "B_N"), lambda a, b_n: t_not(t_or(a, t_not(b_n)))),
    "sg13g2_nor3": (("A", "B", "C"), lambda a, b, c: t_not(t_or(a, b, c))),
    "sg13g2_nor4": (("A", "B", "C", "D"), lambda a, b, c, d: t_not(t_or(a, b, c, d))),
    "sg13g2_o21ai": (("A1", "A2", "B1"), lambda a1, a2, b1: t_not(t_and(t_or(a1, a2), b1))),
    "sg13g2_or2": (("A", "B"), t_or),
    "sg13g2_or3": (("A", "B", "C"), t_or),
    "sg13g2_or4": (("A", "B", "C", "D"), t_or),
    "sg13g2_xnor2": (("A", "B"), lambda a, b: t_not(t_xor(a, b))),
    "sg13g2_xor2": (("A", "B"), t_xor),
}


def family(cell):
    return re.sub(r"_\d+$", "", cell)


# NETLIST
def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read netlist: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    instances = {}
    inputs = set()
    aliases = {}
    modules = 0
    inside = False
    for statement in text.split(";"):
        statement = statement.strip()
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
            fail(f"statement outside a module: {statement[:80]}")
        keyword = statement.split()[0]
        if keyword == "input":
            inputs.update(re.sub(r"\[[^\]]*\]", "", statement[len("input"):]).replace(",", " ").split())
            continue
        if keyword in DECLARATIONS:
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*(\[\d+\])?\s*=\s*(\\\S+|[\w\[\]']+)\s*(\[\d+\])?",
                                 statement)
            if not match:
                fail(f"assign not understood: {statement[:80]}")
            left = net_name(match.group(1) + (match.group(2) or ""))
            aliases[left] = net_name(match.group(3) + (match.group(4) or ""))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            fail(f"statement not understood: {statement[:80]}")
        cell, name, body = match.groups()
        name = name.lstrip("\\")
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
        if name in instances:
            fail(f"instance {name} appears twice")
        instances[name] = (cell, pins)
    if modules != 1 or inside:
        fail(f"expected one flat module with its endmodule, found {modules} modules")
    if not instances:
        fail("no instances in the netlist")

    for cell, pins in instances.values():
        for pin, net in pins.items():
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            pins[pin] = net
    return instances, inputs


# CELL CLASSES
def classify(instances):
    logic = []
    flops = []
    gates = []
    srams = []
    ties = {}
    unknown = Counter()
    for name, (cell, pins) in instances.items():
        kind = family(cell)
        if kind in LOGIC:
            logic.append(name)
        elif cell.startswith(FLOP_CELLS):
            if not all(pins.get(pin) for pin in ("CLK", "RESET_B", "Q")):
                fail(f"flop {name} lacks CLK, RESET_B or Q")
            flops.append(name)
        elif kind == GATE_CELL:
            if not all(pins.get(pin) for pin in ("CLK", "GATE")):
                fail(f"gate latch {name} lacks CLK or GATE")
            gates.append(name)
        elif cell.startswith("RM_"):
            srams.append(name)
        elif kind in ("sg13g2_tiehi", "sg13g2_tielo"):
            for pin, value in (("L_HI", 1), ("L_LO", 0)):
                if pins.get(pin):
                    ties[pins[pin]] = value
        elif not cell.startswith(PHYSICAL_CELLS):
            unknown[cell] += 1
    if unknown:
        fail("cell types without a model: " + ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items())))
    return logic, flops, gates, srams, ties


def index_drivers(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        outputs = [pin for pin in pins if pin in OUTPUT_PINS or re.fullmatch(r"[AB]_DOUT", pin)]
        for pin in outputs:
            net = pins[pin]
            if not net:
                continue
            if net in drivers:
                fail(f"net {net} has two drivers, {drivers[net]} and {name}")
            drivers[net] = name
    return drivers


# Combinational cells in evaluation order.
def levelize(instances, logic, drivers):
    logic_set = set(logic)
    waiting = {}
    users = defaultdict(list)
    for name in logic:
        cell, pins = instances[name]
        sources = {drivers.get(pins.get(pin)) for pin in LOGIC[family(cell)][0]}
        sources &= logic_set
        waiting[name] = len(sources)
        for source in sources:
            users[source].append(name)
    order = [name for name in logic if waiting[name] == 0]
    for name in order:
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                order.append(user)
    if len(order) != len(logic):
        fail(f"combinational loop through {len(logic) - len(order)} cells")

    steps = []
    for name in order:
        cell, pins = instances[name]
        input_pins, function = LOGIC[family(cell)]
        missing = [pin for pin in input_pins if pin not in pins]
        output = [pins[pin] for pin in pins if pin in OUTPUT_PINS]
        if missing or len(output) != 1:
            fail(f"{name} ({cell}) has unexpected pins {sorted(pins)}")
        steps.append((function, [pins[pin] for pin in input_pins], output[0]))
    return steps


# EVALUATION
# A flop whose RESET_B is 0 holds Q at 0, and that can hold further resets, so the evaluation is repeated until
# no more flops are held. Every other flop, gate output, SRAM output and input port is unknown.
def evaluate(fixed, steps, ties, flop_pins):
    held = {}
    while True:
        value = dict(ties)
        value.update(held)
        value.update(fixed)
        value["1'b0"] = 0
        value["1'b1"] = 1
        for function, inputs, output in steps:
            value[output] = function(*[value.get(net) for net in inputs])
        more = {q: 0 for reset, q in flop_pins if value.get(reset) == 0 and q not in held}
        if not more:
            return value
        held.update(more)


# CLOCK ROOTS
# A clock pin is traced back through buffers, inverters and gate copies to a root multiplexer or to whatever
# else drives it.
def clock_source(net, instances, drivers, inputs, root_of):
    for _ in range(200):
        source = drivers.get(net)
        if source is None:
            return "port " + net if net in inputs else "undriven"
        if source in root_of:
            return root_of[source]
        cell, pins = instances[source]
        if cell.startswith(BUFFERS):
            net = pins["A"]
        elif family(cell) == GATE_CELL:
            net = pins["CLK"]
        else:
            return "cell " + source
    fail(f"clock trace from {net} does not end")


def reset_source(net, instances, drivers):
    while net in drivers:
        cell, pins = instances[drivers[net]]
        if not cell.startswith(BUFFERS):
            break
        net = pins["A"]
    return net


def sram_ports(instances, srams):
    ports = []
    for name in srams:
        pins = instances[name][1]
        for port in ("A", "B"):
            if port + "_CLK" in pins:
                wanted = [f"{port}_{pin}" for pin in ("MEN", "BIST_EN", "BIST_MEN")]
                if not all(pins.get(pin) for pin in wanted):
                    fail(f"SRAM {name} port {port} lacks one of {', '.join(wanted)}")
                ports.append((name, port))
    if not ports:
        fail("no SRAM port in the netlist")
    return ports


# An SRAM port is enabled by MEN, or by BIST_MEN when BIST_EN is high.
def port_enable(value, pins, port):
    select, enable, bist_enable = (value.get(pins[port + pin]) for pin in ("_BIST_EN", "_MEN", "_BIST_MEN"))
    return t_mux(select, enable, bist_enable)


def main():
    if len(sys.argv) != 2:
        fail("usage: python3 scripts/check_exit_hold.py NETLIST")
    path = sys.argv[1]

    instances, inputs = read_netlist(path)
    missing = [pin for pin in INPUTS if pin not in inputs]
    if missing:
        fail("input ports missing: " + ", ".join(missing))
    logic, flops, gates, srams, ties = classify(instances)
    drivers = index_drivers(instances)
    steps = levelize(instances, logic, drivers)
    flop_pins = [(instances[name][1]["RESET_B"], instances[name][1]["Q"]) for name in flops]

    root_of = {}
    for root, (mux, _) in ROOTS.items():
        if mux not in instances or not family(instances[mux][0]) == "sg13g2_mux2":
            fail(f"root multiplexer {mux} of {root} not found")
        root_of[mux] = root

    print(f"netlist {path}")
    print(f"{len(instances)} instances, {len(flops)} flops, {len(gates)} gate latches, {len(srams)} SRAMs")
    if not flops or not gates:
        fail("no flops or no gate latches in the netlist")

    # SINKS OF EACH ROOT
    flop_root = {name: clock_source(instances[name][1]["CLK"], instances, drivers, inputs, root_of) for name in flops}
    gate_root = {name: clock_source(instances[name][1]["CLK"], instances, drivers, inputs, root_of) for name in gates}
    ports = sram_ports(instances, srams)
    port_root = {(name, port): clock_source(instances[name][1][port + "_CLK"], instances, drivers, inputs, root_of)
                 for name, port in ports}
    for key in PORT_DRIVEN:
        if key not in port_root:
            fail(f"SRAM port {key[0]} {key[1]} not found")

    failures = []
    for name, port in ports:
        if port_root[(name, port)] not in ROOTS:
            failures.append(f"SRAM {name} port {port} clocked from {port_root[(name, port)]}, not from a root")
    for name, source in list(flop_root.items()) + list(gate_root.items()):
        if source == "undriven":
            failures.append(f"{name} has an undriven clock")

    # HOLD UNDER EACH RESET PIN
    print()
    print(f"{'root':<8} {'reset pin':<10} {'scan_mode':<9} {'flops held':>12} {'gates held':>12} {'SRAM held':>10}")
    for root, (mux, pin) in ROOTS.items():
        root_flops = [name for name in flops if flop_root[name] == root]
        root_gates = [name for name in gates if gate_root[name] == root]
        root_ports = [key for key in ports if port_root[key] == root]
        if not root_flops:
            failures.append(f"{root}: no flop is clocked from the root")
        notes = set()

        for level in SCAN_MODE_LEVELS:
            fixed = {pin: 0, "scan_mode": level}
            value = evaluate(fixed, steps, ties, flop_pins)
            free_flops = [name for name in root_flops if value.get(instances[name][1]["RESET_B"]) != 0]
            # A latch whose GATE is held at either level keeps it through a runt. One held at 1 passes the runt on,
            # which only reaches the flops and SRAM ports judged above.
            open_gates = [name for name in root_gates if value.get(instances[name][1]["GATE"]) not in (0, 1)]
            passing_gates = [name for name in root_gates if value.get(instances[name][1]["GATE"]) == 1]
            if passing_gates:
                notes.add(f"gate latches held at 1: {len(passing_gates)}, first {passing_gates[0]}")

            open_ports = []
            for name, port in root_ports:
                port_value = value
                if (name, port) in PORT_DRIVEN:
                    condition = PORT_DRIVEN[(name, port)]
                    port_value = evaluate({**fixed, **condition}, steps, ties, flop_pins)
                    notes.add(f"{name} port {port} checked with "
                              + ", ".join(f"{net} {setting}" for net, setting in condition.items()))
                if port_enable(port_value, instances[name][1], port) != 0:
                    open_ports.append(f"{name} port {port}")

            counts = [f"{len(root_flops) - len(free_flops)}/{len(root_flops)}",
                      f"{len(root_gates) - len(open_gates)}/{len(root_gates)}",
                      f"{len(root_ports) - len(open_ports)}/{len(root_ports)}"]
            print(f"{root:<8} {pin:<10} {level_name(level):<9} {counts[0]:>12} {counts[1]:>12} {counts[2]:>10}")

            # The falling edge counts like the two levels: with scan_mode unknown, a reset net that is not held
            # could pulse for a gate delay as scan_mode falls, so each synchronizer's bypass must hold its
            # output by structure, not by the order in which its gates switch.
            sources = Counter(reset_source(instances[name][1]["RESET_B"], instances, drivers) for name in free_flops)
            for source, count in sorted(sources.items()):
                failures.append(f"{root} scan_mode {level_name(level)}: reset net {source} not held low "
                                f"({count} flops)")
            if open_gates:
                failures.append(f"{root} scan_mode {level_name(level)}: {len(open_gates)} gate latch enables not "
                                f"held, first {open_gates[0]}")
            for name in open_ports:
                failures.append(f"{root} scan_mode {level_name(level)}: SRAM {name} MEN not held low")
        for note in sorted(notes):
            print(f"    {note}")

    # SINKS OUTSIDE THE ROOTS
    print()
    for label, sources in (("flops", flop_root), ("gate latches", gate_root)):
        outside = Counter(source for source in sources.values() if source not in ROOTS)
        listed = ", ".join(f"{source} {count}" for source, count in sorted(outside.items()))
        print(f"{label} outside the roots: {listed or 'none'}")

    print()
    for line in failures:
        print(f"FAIL {line}")
    print(f"{len(failures)} failures")
    print("EXIT HOLD FAIL" if failures else "EXIT HOLD PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
