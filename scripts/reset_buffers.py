import re
import sys
from collections import Counter, defaultdict

PORTS = ("rst_smp_n", "rst_est_n", "presetn")
SYNCHRONIZERS = {
    "u_rst_smp": "smp_rst_n",
    "u_rst_smp_est": "smp_est_rst_n",
    "u_rst_smp_pclk": "smp_pclk_rst_n",
    "u_rst_est": "est_rst_n",
    "u_rst_est_smp": "est_smp_rst_n",
    "u_rst_est_pclk": "est_pclk_rst_n",
    "u_rst_pclk": "pclk_rst_n",
    "u_rst_pclk_est": "pclk_est_rst_n",
    "u_rst_pclk_smp": "pclk_smp_rst_n",
}

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
DECLARATIONS = ("input", "output", "inout", "wire")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER = "sg13g2_inv_"
FLOP = re.compile(r"sg13g2_s?df")
NOT_LOGIC = re.compile(r"RM_|sg13g2_(s?df|dl[hl]|s?lgcp|tie|fill|decap|antenna)")

# The bypass output of a synchronizer is searched for at most this many logic cells after stage2_reg.
BYPASS_DEPTH = 3

TOKEN = re.compile(r"\s*(?:(\\\S+)(\s*\[\s*\d+\s*\])?|([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*(?::\s*\d+\s*)?\])?"
                   r"|(\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)|([{},]))")


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def add(self, line=""):
        self.lines.append(line)
        print(line)

    def close(self, verdict):
        self.add(verdict)
        if self.path:
            try:
                with open(self.path, "w") as handle:
                    handle.write("\n".join(self.lines) + "\n")
            except OSError as error:
                print(f"RESET BUFFERS FAIL: cannot write report: {error}")
                sys.exit(1)


REPORT = Report(sys.argv[2] if len(sys.argv) == 3 else None)


def fail(message):
    REPORT.close(f"RESET BUFFERS FAIL: {message}")
    sys.exit(1)


def family(cell):
    return re.sub(r"_\d+$", "", cell)


# NETLIST
class Netlist:
    def __init__(self):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.alias = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    # A pin or assign expression as a list of nets, with None for each constant bit.
    def nets(self, text):
        nets = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                fail(f"expression not understood: {text[:80]}")
            position = match.end()
            escaped, escaped_bit, name, select, constant, punctuation = match.groups()
            if punctuation:
                continue
            if constant:
                width = re.match(r"\d+", constant.strip())
                nets.extend([None] * (int(width.group()) if width and "'" in constant else 1))
                continue
            if escaped:
                nets.append(escaped[1:] + re.sub(r"\s+", "", escaped_bit or ""))
                continue
            if select and ":" in select:
                high, low = (int(value) for value in re.findall(r"\d+", select))
                step = 1 if high < low else -1
                nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            elif select:
                nets.append(name + re.sub(r"\s+", "", select))
            elif name in self.widths:
                high, low = self.widths[name]
                step = 1 if high < low else -1
                nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                nets.append(name)
        return nets

    def declare(self, keyword, body):
        match = re.match(r"\s*(?:reg|wire|signed|\s)*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)", body, flags=re.S)
        width = (int(match.group(2)), int(match.group(3))) if match.group(1) else None
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name):
                fail(f"declaration not understood: {keyword} {body.strip()[:80]}")
            name = name.lstrip("\\")
            if width:
                self.widths[name] = width
            bits = self.nets(name) if width else [name]
            if keyword == "input":
                self.inputs.update(bits)
            elif keyword in ("output", "inout"):
                self.outputs.update(bits)

    def assign(self, statement):
        match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
        if not match:
            fail(f"assign not understood: {statement[:80]}")
        left, right = self.nets(match.group(1)), self.nets(match.group(2))
        if len(left) != len(right) or None in left:
            fail(f"assign not understood: {statement[:80]}")
        for target, source in zip(left, right):
            if source is not None and self.find(target) != self.find(source):
                self.alias[self.find(target)] = self.find(source)

    def instance(self, statement):
        match = re.fullmatch(r"(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            fail(f"statement not understood: {statement[:80]}")
        cell, name, body = match.groups()
        if not cell.startswith(("sg13g2_", "RM_IHPSG13_")):
            fail(f"cell {cell} of {name} is not a kit cell or SRAM")
        name = name.lstrip("\\")
        pins = {}
        rest = []
        position = 0
        for pin in re.finditer(r"\.(\w+)\s*\(", body):
            if pin.start() < position:
                continue
            rest.append(body[position:pin.start()])
            depth = 1
            end = pin.end()
            while depth > 0:
                if end >= len(body):
                    fail(f"unbalanced pin list on {name}")
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            pins[pin.group(1)] = self.nets(body[pin.end():end - 1])
            position = end
        rest.append(body[position:])
        if re.sub(r"[\s,]", "", "".join(rest)):
            fail(f"pin list of {name} not understood")
        if name in self.instances:
            fail(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read netlist: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    netlist = Netlist()
    modules = 0
    inside = False
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            if not inside:
                fail("endmodule without a module")
            inside = False
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "module":
            modules += 1
            inside = True
            continue
        if not inside:
            fail(f"statement outside a module: {statement[:80]}")
        if keyword in DECLARATIONS:
            netlist.declare(keyword, statement[len(keyword):])
        elif keyword == "assign":
            netlist.assign(statement)
        else:
            netlist.instance(statement)
    if modules != 1 or inside:
        fail(f"expected one module closed by endmodule, found {modules} modules"
             + (" and no endmodule" if inside else ""))
    if not netlist.instances:
        fail("no instances in the netlist")
    return netlist


# CONNECTIVITY
def connect(netlist):
    drivers = {}
    loads = defaultdict(list)
    for net in netlist.inputs:
        drivers[netlist.find(net)] = (None, net)
    for net in netlist.outputs:
        loads[netlist.find(net)].append((None, net))
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                if net is None:
                    continue
                net = netlist.find(net)
                nets[index] = net
                if pin in OUTPUT_PINS:
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net][0] or 'port ' + drivers[net][1]} and {name}")
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def output_net(netlist, name):
    cell, pins = netlist.instances[name]
    outputs = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets if net is not None]
    if len(outputs) != 1:
        fail(f"{name} ({cell}) has {len(outputs)} connected outputs")
    return outputs[0]


def is_buffer(cell):
    return cell.startswith(BUFFERS)


# An inverter is part of the distribution only when it feeds nothing but inverters, which restore the polarity.
def inverter_pair(netlist, loads, name, pin):
    cell = netlist.instances[name][0]
    if not cell.startswith(INVERTER) or pin != "A":
        return None
    out = output_net(netlist, name)
    seconds = loads.get(out, [])
    if not seconds:
        return None
    for second, second_pin in seconds:
        if second is None or not netlist.instances[second][0].startswith(INVERTER) or second_pin != "A":
            return None
    return [second for second, _ in seconds]


# DISTRIBUTION
# Levels count cells from the root, so a pair of inverters takes two.
def distribute(netlist, loads, root):
    reset = 0
    other = Counter()
    buffers = Counter()
    deepest = 0
    seen = {root}
    stack = [(root, 0)]
    while stack:
        net, level = stack.pop()
        for name, pin in loads.get(net, []):
            if name is None:
                other["output port"] += 1
                continue
            cell = netlist.instances[name][0]
            steps = []
            pair = None if is_buffer(cell) else inverter_pair(netlist, loads, name, pin)
            if is_buffer(cell) and pin == "A":
                buffers[cell] += 1
                steps.append((output_net(netlist, name), level + 1))
            elif pair is not None:
                buffers[cell] += 1
                for second in pair:
                    buffers[netlist.instances[second][0]] += 1
                    steps.append((output_net(netlist, second), level + 2))
            elif pin == "RESET_B" and FLOP.match(cell):
                reset += 1
            else:
                other[f"{family(cell)} {pin}"] += 1
            for out, depth in steps:
                if out in seen:
                    fail(f"buffer loop on {root} at net {out}")
                seen.add(out)
                deepest = max(deepest, depth)
                stack.append((out, depth))
    return {"reset": reset, "other": other, "buffers": buffers, "deepest": deepest}


# SYNCHRONIZER OUTPUTS
# From stage2_reg's Q the search passes buffers freely and counts logic cells. The output is the first logic
# cell output whose distribution reaches RESET_B pins, and the bypass cell and the RTL net name, where they are
# still in the netlist, must name the same net.
def bypass_output(netlist, drivers, loads, instance, cache):
    flop = f"{instance}.stage2_reg"
    if flop not in netlist.instances:
        fail(f"{flop} not found")
    cell, pins = netlist.instances[flop]
    if not pins.get("Q") or pins["Q"][0] is None:
        fail(f"{flop} ({cell}) has no Q connection")

    def reaches_reset(net):
        if net not in cache:
            cache[net] = distribute(netlist, loads, net)
        return cache[net]["reset"] > 0

    def through_buffers(nets):
        found = set(nets)
        stack = list(nets)
        while stack:
            for name, pin in loads.get(stack.pop(), []):
                if name is not None and is_buffer(netlist.instances[name][0]) and pin == "A":
                    out = output_net(netlist, name)
                    if out not in found:
                        found.add(out)
                        stack.append(out)
        return found

    level = through_buffers([pins["Q"][0]])
    visited = set(level)
    candidates = []
    depth = 0
    while not candidates and depth < BYPASS_DEPTH:
        depth += 1
        outputs = []
        for net in level:
            for name, _ in loads.get(net, []):
                if name is None:
                    continue
                load_cell = netlist.instances[name][0]
                if NOT_LOGIC.match(load_cell) or is_buffer(load_cell):
                    continue
                out = output_net(netlist, name)
                if out not in visited:
                    visited.add(out)
                    outputs.append((out, name))
        candidates = sorted({(out, name) for out, name in outputs if reaches_reset(out)})
        level = through_buffers([out for out, _ in outputs])
        visited |= level
    if not candidates:
        fail(f"output of {instance} not found: no logic cell within {BYPASS_DEPTH} of {flop} Q "
             "drives RESET_B pins")
    if len(candidates) > 1:
        fail(f"output of {instance} ambiguous: " + ", ".join(out for out, _ in candidates))
    net, driver = candidates[0]

    found_by = [f"trace {depth} cells"]
    out_inv = f"{instance}.u_bypass.u_out_inv"
    if out_inv in netlist.instances:
        if output_net(netlist, out_inv) != net:
            fail(f"{out_inv} drives {output_net(netlist, out_inv)}, but the trace from {flop} gives {net}")
        found_by.append("bypass cell")
    rtl_name = netlist.find(SYNCHRONIZERS[instance])
    if rtl_name in drivers or rtl_name in loads:
        if rtl_name != net:
            fail(f"net {SYNCHRONIZERS[instance]} survives, but the trace from {flop} gives {net}")
        found_by.append("net name")
    return net, driver, ", ".join(found_by)


def cell_order(cell):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", cell)]


def number(value):
    return f"{value:,}"


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: python3 scripts/reset_buffers.py NETLIST [REPORT]")
    path = sys.argv[1]

    netlist = read_netlist(path)
    drivers, loads = connect(netlist)
    flops = sum(1 for cell, _ in netlist.instances.values() if FLOP.match(cell))
    REPORT.add(f"netlist {path}")
    REPORT.add(f"{number(len(netlist.instances))} instances, {number(flops)} flops")

    # ROOTS
    cache = {}
    roots = []
    for port in PORTS:
        if port not in netlist.inputs:
            fail(f"input port {port} not found")
        roots.append((port, netlist.find(port), "input port", "port declaration"))
    for instance in SYNCHRONIZERS:
        net, driver, found_by = bypass_output(netlist, drivers, loads, instance, cache)
        if net != SYNCHRONIZERS[instance]:
            found_by += f", netlist net {net}"
        roots.append((SYNCHRONIZERS[instance], net, f"{netlist.instances[driver][0]} {driver}", found_by))

    REPORT.add()
    REPORT.add("RESET NETS")
    width = max(len(source) for _, _, source, _ in roots)
    REPORT.add(f"{'net':<16} {'driver':<{width}}  found by")
    for label, _, source, found_by in roots:
        REPORT.add(f"{label:<16} {source:<{width}}  {found_by}")

    # LOADS AND BUFFERS
    results = []
    for label, net, _, _ in roots:
        if net not in cache:
            cache[net] = distribute(netlist, loads, net)
        results.append((label, cache[net]))

    REPORT.add()
    REPORT.add("DISTRIBUTION (levels count cells from the root, so an inverter pair takes two)")
    REPORT.add(f"{'net':<16} {'RESET_B':>8} {'other':>7} {'buffers':>8} {'deepest level':>14}")
    total_reset = total_other = total_buffers = deepest = 0
    total_cells = Counter()
    for label, result in results:
        other = sum(result["other"].values())
        buffers = sum(result["buffers"].values())
        REPORT.add(f"{label:<16} {number(result['reset']):>8} {number(other):>7} {number(buffers):>8} "
                   f"{result['deepest']:>14}")
        total_reset += result["reset"]
        total_other += other
        total_buffers += buffers
        deepest = max(deepest, result["deepest"])
        total_cells.update(result["buffers"])
    REPORT.add(f"{'total':<16} {number(total_reset):>8} {number(total_other):>7} {number(total_buffers):>8} "
               f"{deepest:>14}")

    REPORT.add()
    REPORT.add("BUFFERS BY CELL")
    for label, result in results + [("total", {"buffers": total_cells})]:
        ordered = sorted(result["buffers"].items(), key=lambda item: cell_order(item[0]))
        cells = ", ".join(f"{cell} {number(count)}" for cell, count in ordered)
        REPORT.add(f"{label:<16} {cells or 'none'}")

    REPORT.add()
    REPORT.add("OTHER LOADS")
    for label, result in results:
        listed = ", ".join(f"{pin} {count}" for pin, count in sorted(result["other"].items()))
        REPORT.add(f"{label:<16} {listed or 'none'}")

    REPORT.add()
    unreached = [label for label, result in results if result["reset"] == 0]
    if unreached:
        fail("no RESET_B pin reached from " + ", ".join(unreached))
    REPORT.close("RESET BUFFERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
