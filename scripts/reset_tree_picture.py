import re
import sys
from collections import Counter, defaultdict

import pya

WIDTH = 1600
PORTS = [("rst_smp_n", 0x7a0c0c), ("rst_est_n", 0x0b2a6b), ("presetn", 0x0d4d1f)]
SYNCHRONIZERS = [("u_rst_smp", "smp_rst_n", 0xe41a1c), ("u_rst_smp_est", "smp_est_rst_n", 0xff8c00),
                 ("u_rst_smp_pclk", "smp_pclk_rst_n", 0xe7298a), ("u_rst_est", "est_rst_n", 0x2f6fd0),
                 ("u_rst_est_smp", "est_smp_rst_n", 0x14b8c8), ("u_rst_est_pclk", "est_pclk_rst_n", 0x8e44b8),
                 ("u_rst_pclk", "pclk_rst_n", 0x3fae3a), ("u_rst_pclk_est", "pclk_est_rst_n", 0xb5a800),
                 ("u_rst_pclk_smp", "pclk_smp_rst_n", 0x9c5a2a)]
BUFFER_SIZES = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
BUFFER_PIXELS = {"sg13g2_buf_1": 5, "sg13g2_buf_2": 7, "sg13g2_buf_4": 9, "sg13g2_buf_8": 12,
                 "sg13g2_buf_16": 16, "dlygate": 9, "flop": 15}   # marker side in pixels
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N"}
ASYNC_PINS = {"RESET_B", "SET_B"}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def buffer_kind(master):
    if master in BUFFER_SIZES:
        return master
    if master.startswith("sg13g2_dlygate"):
        return "dlygate"
    if master.startswith("sg13g2_buf_"):
        fail(f"buffer master {master} has no marker size")
    return None


# CELL LIBRARY
sizes = {}
directions = {}
for lef in lefs.split():
    macro = None
    pin = None
    try:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
    except OSError as error:
        fail(f"cannot read LEF {lef}: {error}")
if not sizes:
    fail("no MACRO in the LEF files given in lefs")

# DEF STATEMENTS
# Escaped brackets lose their backslash, as in the net names of the DEF reader, and a hierarchical "/" reads as
# ".", so that names match with either divider.
def clean(name):
    return name.replace("\\", "").replace("/", ".")


units = None
die = None
declared = {}
statements = defaultdict(list)
section = None
words = []
try:
    with open(def_file) as handle:
        for line in handle:
            if section is None:
                head = line.split()
                if not head:
                    continue
                if head[0] == "UNITS":
                    units = int(head[3])
                elif head[0] == "DIEAREA":
                    numbers = [int(word) for word in head if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = head[0]
                    declared[section] = int(head[1])
                continue
            if line.startswith("END " + section):
                if words:
                    fail(f"{def_file}: {section} ends inside a statement")
                section = None
                continue
            words += line.split()
            if words[-1:] != [";"]:
                continue
            if len(words) < 3 or words[0] != "-":
                fail(f"{def_file}: unparsed {section} statement: {' '.join(words[:4])}")
            # A net keeps its connections and whether its routing holds a wire, which is two points in a row.
            if section == "NETS":
                first = words.index("+") if "+" in words else len(words) - 1
                wire = any(words[index:index + 2] == [")", "("] for index in range(first, len(words) - 1))
                words = (words[:first], wire)
            statements[section].append(words)
            words = []
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {def_file}: {error}")
if units is None or die is None:
    fail(f"{def_file} has no UNITS or DIEAREA")
for section in ("COMPONENTS", "PINS", "NETS"):
    if len(statements[section]) != declared.get(section, -1):
        fail(f"{def_file} declares {declared.get(section)} {section}, {len(statements[section])} parsed")

# COMPONENTS
masters = {}
boxes = {}
for words in statements["COMPONENTS"]:
    name = clean(words[1])
    masters[name] = words[2]
    if words[2] not in sizes:
        fail(f"{def_file}: master {words[2]} of {name} is in no LEF")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            width, height = (round(side * units) for side in sizes[words[2]])
            if words[index + 5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
            break

# PORTS
ports = {}
for words in statements["PINS"]:
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
    location = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            location = (int(words[index + 2]), int(words[index + 3]))
    ports[clean(words[1])] = (direction, location)

# NETS
# Each pin is (instance, pin), a port is ("PIN", name).
connections = {}
has_wire = {}
net_of_pin = {}
for words, wire in statements["NETS"]:
    name = clean(words[1])
    pins = []
    for index in range(2, len(words) - 3):
        if words[index] == "(" and words[index + 3] == ")":
            pin = (clean(words[index + 1]), words[index + 2])
            pins.append(pin)
            net_of_pin[pin] = name
    connections[name] = pins
    has_wire[name] = wire


def is_driver(pin):
    instance, terminal = pin
    if instance == "PIN":
        return ports.get(terminal, ("INPUT", None))[0] == "INPUT"
    return directions.get(masters.get(instance), {}).get(terminal) == "OUTPUT"


def output_net(instance):
    for terminal, direction in directions[masters[instance]].items():
        if direction == "OUTPUT" and (instance, terminal) in net_of_pin:
            return net_of_pin[(instance, terminal)]
    return None


def distribution(root):
    nets = [root]
    buffers = []
    loads = []
    for net in nets:
        for pin in connections[net]:
            if is_driver(pin):
                continue
            kind = buffer_kind(masters.get(pin[0], ""))
            if kind is None:
                loads.append(pin)
                continue
            buffers.append(pin[0])
            following = output_net(pin[0])
            if following is not None and following not in nets:
                nets.append(following)
    return nets, buffers, loads


# RESET ROOTS
# In 2.0 and 2.1 synthesis mapped the bypass freely, so the output is found by its RTL name or, failing that,
# as the net with most reset pins within two logic cells of stage2_reg.
def sync_output(instance, output):
    driver = f"{instance}.u_bypass.u_out_inv"
    if driver in masters:
        return output_net(driver), "u_bypass.u_out_inv"
    if output in connections:
        return output, "net name"
    stage2 = output_net(f"{instance}.stage2_reg") if f"{instance}.stage2_reg" in masters else None
    if stage2 is None:
        return None, None
    candidates = []
    frontier = [stage2]
    for _ in range(2):
        following = []
        for net in frontier:
            for cell, terminal in connections[net]:
                master = masters.get(cell)
                pins = directions.get(master, {})
                if master is None or pins.get(terminal) != "INPUT" or SEQUENTIAL_PINS & pins.keys():
                    continue
                if buffer_kind(master) is None and output_net(cell) is not None:
                    following.append(output_net(cell))
        candidates += following
        frontier = following
    if not candidates:
        return None, None
    return max(candidates, key=lambda net: sum(pin in ASYNC_PINS for _, pin in distribution(net)[2])), "stage2_reg"


resets = []
for port, color in PORTS:
    nets = [net for net, pins in connections.items() if ("PIN", port) in pins]
    if len(nets) != 1:
        fail(f"reset port {port} is on {len(nets)} nets of {def_file}")
    resets.append({"label": port, "root": nets[0], "found": "port", "color": color, "flops": []})
for instance, output, color in SYNCHRONIZERS:
    root, found = sync_output(instance, output)
    if root is None:
        fail(f"output of {instance} not found in {def_file} (no u_bypass.u_out_inv, net {output} or stage2_reg)")
    flops = [name for name, master in masters.items()
             if name.startswith(instance + ".") and SEQUENTIAL_PINS & directions[master].keys()]
    if not flops:
        fail(f"{def_file} has no flop of {instance}")
    resets.append({"label": output, "root": root, "found": found, "color": color, "flops": flops})

owner = {}
for reset in resets:
    reset["nets"], reset["buffers"], reset["loads"] = distribution(reset["root"])
    for net in reset["nets"]:
        if net in owner:
            fail(f"net {net} is reached from both {owner[net]} and {reset['label']}")
        owner[net] = reset["label"]
    if not reset["loads"]:
        fail(f"reset {reset['label']} (net {reset['root']}) reaches no load")
    cells = {cell for net in reset["nets"] for cell, _ in connections[net] if cell != "PIN"} | set(reset["flops"])
    unplaced = sorted(cells - boxes.keys())
    if unplaced:
        fail(f"{len(unplaced)} cells of reset {reset['label']} are not placed in {def_file}, such as {unplaced[0]}")

# ROUTING
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.special_routing_suffix = ".SUPPLY"
config.net_property_name = "NET"
layout = pya.Layout()
try:
    layout.read(def_file, options)
except RuntimeError as error:
    fail(f"KLayout cannot read {def_file}: {error}")
top = layout.top_cell()
if top is None:
    fail(f"{def_file} holds no cell")

picture = pya.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell(top.name)
scale = round(layout.dbu * units)   # layout units to DEF units, normally 1


def shapes(name):
    return canvas.shapes(picture.layer(pya.LayerInfo(name)))


# The vias are left out, since they are smaller than a pixel.
routing = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
net_names = {}
wired = defaultdict(set)
for info in layout.layer_infos():
    if info.name.split(";")[0] not in routing or info.name.endswith((".PIN", ".LABEL", ".BLK")):
        continue
    for shape in top.shapes(layout.layer(info)).each():
        if shape.prop_id == 0:
            continue
        if shape.prop_id not in net_names:
            net_names[shape.prop_id] = str(shape.property("NET"))
        label = owner.get(net_names[shape.prop_id])
        if label is not None:
            shapes(f"{label}.wire").insert(shape.polygon.transformed(pya.ICplxTrans(scale)))
            wired[label].add(net_names[shape.prop_id])

# STRAIGHT LINES FOR UNROUTED NETS
def center(pin):
    instance, terminal = pin
    if instance == "PIN":
        location = ports.get(terminal, (None, None))[1]
        return pya.Point(*location) if location else None
    if instance not in boxes:
        return None
    return pya.Box(*boxes[instance]).center()


line_width = round(1.0 * units)
for reset in resets:
    reset["unrouted"] = 0
    for net in reset["nets"]:
        if net in wired[reset["label"]]:
            continue
        if has_wire[net]:
            fail(f"net {net} has wires in {def_file}, but the DEF reader gave none of them")
        points = [(center(pin), is_driver(pin)) for pin in connections[net]]
        sources = [point for point, driver in points if driver and point is not None]
        if not sources:
            continue
        reset["unrouted"] += 1
        for point, driver in points:
            if not driver and point is not None:
                shapes(f"{reset['label']}.line").insert(pya.Path([sources[0], point], line_width))
if not any(wired.values()) and not any(reset["unrouted"] for reset in resets):
    fail(f"no reset wire or connection drawn from {def_file}")

# DIE AND MACROS
macros = 0
die_box = pya.Box(*die)
shapes("DIE").insert(die_box)
for name, master in masters.items():
    if master in macro_masters.split() and name in boxes:
        shapes("MACRO").insert(pya.Box(*boxes[name]))
        macros += 1
if macros == 0:
    fail(f"no SRAM of {macro_masters} placed in {def_file}")

# MARKERS
# Sizes are set in pixels of the picture, one pixel being about 1.4 um on this die.
margin = round(0.012 * die_box.width())
pixel = (die_box.width() + 2 * margin) / WIDTH


def marker(point, kind):
    half = BUFFER_PIXELS[kind] * pixel / 2
    x, y = point.x, point.y
    if kind == "dlygate":
        corners = [(x - half, y - half), (x + half, y - half), (x, y + half)]
    elif kind == "flop":
        corners = [(x - half, y), (x, y - half), (x + half, y), (x, y + half)]
    else:
        corners = [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half)]
    return pya.Polygon([pya.Point(round(cx), round(cy)) for cx, cy in corners])


for reset in resets:
    reset["sizes"] = Counter()
    for buffer in reset["buffers"]:
        kind = buffer_kind(masters[buffer])
        reset["sizes"][kind] += 1
        shapes(f"{reset['label']}.buffer").insert(marker(pya.Box(*boxes[buffer]).center(), kind))
    for flop in reset["flops"]:
        shapes(f"{reset['label']}.flop").insert(marker(pya.Box(*boxes[flop]).center(), "flop"))

# LEGEND
# One row per clock domain's resets, the port first, then the markers and a note on unrouted nets.
row = 46 * pixel
swatch = round(24 * pixel)
for index, reset in enumerate(resets):
    domain = index if index < 3 else (index - 3) // 3
    position = 0 if index < 3 else (index - 3) % 3 + 1
    x = round(die_box.left + position * die_box.width() / 4)
    y = round(die_box.bottom - (domain + 1) * row)
    shapes(f"{reset['label']}.wire").insert(pya.Box(x, y - round(2 * pixel), x + 2 * swatch, y + round(2 * pixel)))
    shapes("LABEL").insert(pya.Text(reset["label"], pya.Trans(x + 3 * swatch, y - swatch // 2)))

kinds = BUFFER_SIZES + ["dlygate", "flop"]
names = [size[7:] for size in BUFFER_SIZES] + ["delay gate", "synchronizer flop"]
x = die_box.left
y = round(die_box.bottom - 4 * row)
for kind, name in zip(kinds, names):
    shapes("SAMPLE").insert(marker(pya.Point(round(x + swatch), y), kind))
    shapes("LABEL").insert(pya.Text(name, pya.Trans(round(x + 2 * swatch), y - swatch // 2)))
    x += (len(name) * 15 + 110) * pixel

rows = 4
unrouted = sum(reset["unrouted"] for reset in resets)
if unrouted:
    rows += 1
    note = f"thin straight lines: {unrouted} unrouted nets, drawn from driver to loads"
    shapes("LABEL").insert(pya.Text(note, pya.Trans(die_box.left, round(die_box.bottom - 5 * row - swatch // 2))))
frame = pya.Box(die_box.left - margin, round(die_box.bottom - (rows + 0.7) * row), die_box.right + margin,
                die_box.top + margin)

# VIEW
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("default-text-size", "28")


def show(name, fill, frame_color, pattern=0, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# The large trees go under the small ones, and the markers over all wires.
show("DIE", 0xffffff, 0x000000, 1, 2)
show("MACRO", 0xdcdcdc, 0x909090)
by_size = sorted(resets, key=lambda reset: -len(reset["loads"]))
for reset in by_size:
    show(f"{reset['label']}.line", reset["color"], reset["color"], 1, 1)
for reset in by_size:
    show(f"{reset['label']}.wire", reset["color"], reset["color"], 0, 2)
for reset in by_size:
    show(f"{reset['label']}.buffer", reset["color"], 0x000000)
for reset in resets:
    show(f"{reset['label']}.flop", reset["color"], 0x000000, 0, 2)
show("SAMPLE", 0x808080, 0x000000)
show("LABEL", 0xffffff, 0xffffff)

view.max_hier_levels = 1
view.zoom_box(pya.DBox(frame) * picture.dbu)
height = round(WIDTH * frame.height() / frame.width())
view.save_image(out, WIDTH, height)

# SUMMARY
kinds = BUFFER_SIZES + ["dlygate"]
columns = ["reset", "root net", "found by", "nets"] + [kind.replace("sg13g2_", "") for kind in kinds]
columns += ["loads", "async", "unrouted"]
rows = []
totals = Counter()
for reset in resets:
    counts = [len(reset["nets"])] + [reset["sizes"][kind] for kind in kinds]
    counts += [len(reset["loads"]), sum(pin in ASYNC_PINS for _, pin in reset["loads"]), reset["unrouted"]]
    rows.append([reset["label"], reset["root"], reset["found"]] + counts)
    totals.update(dict(enumerate(counts)))
rows.append(["all", "", ""] + [totals[index] for index in range(len(columns) - 3)])
widths = [max(len(str(row[index])) for row in rows + [columns]) + 2 for index in range(len(columns))]
for row in [columns] + rows:
    print("".join(f"{value:<{width}}" if index < 3 else f"{value:>{width}}"
                  for index, (value, width) in enumerate(zip(row, widths))))
print(f"wrote {out}, {WIDTH} x {height} px, {macros} macros")
