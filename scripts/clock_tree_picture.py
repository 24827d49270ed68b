import re
import sys
from collections import Counter, defaultdict

import pya

WIDTH = 1200
DOMAINS = [("clk_smp", 0xd62020, 0xeda3a3), ("clk_est", 0x1f50d0, 0xa0b5ec),   # trunk and leaf colours
           ("pclk", 0x20a040, 0xa0d8ac), ("scan_clk", 0xf08c00, 0xf9cf99)]
ALIASES = {"smp_root": "clk_smp", "u_occ_smp.": "clk_smp", "est_root": "clk_est", "u_occ_est.": "clk_est",
           "u_pclk_": "pclk"}   # root multiplexers and controllers
OTHER_COLOR = 0xb8b8b8
BUFFERS = [("sg13g2_buf_16", 9.0, 0x000000), ("sg13g2_buf_8", 7.5, 0x8030c0),
           ("sg13g2_buf_4", 6.0, 0xffffff), ("sg13g2_buf_2", 5.0, 0xffe000)]   # marker side in um
BUFFER_SIDES = {size: side for size, side, _ in BUFFERS}
GATE_MASTER = "sg13g2_slgcp_1"
GATE_SIDE = 4.0
GATE_COLOR = 0x707070


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def domain_of(name):
    for domain, _, _ in DOMAINS:
        if name.startswith(domain):
            return domain
    for prefix, domain in ALIASES.items():
        if name.startswith(prefix):
            return domain
    return None


# CLOCK NETS
# A net named after neither a clock nor a controller, such as a repeater's, takes the domain of the buffer
# that drives it. Gate copies drive through GCLK, so their nets stay grey. DEF names escape brackets with a
# backslash, which the DEF reader drops from its net names.
clock_nets = {}
declared = None
parsed = 0
words = []
with open(def_file) as handle:
    for line in handle:
        if declared is None:
            declared = int(line.split()[1]) if line.startswith("NETS ") else None
            continue
        if line.startswith("END NETS"):
            break
        words += line.split()
        if words[-1:] != [";"]:
            continue
        if len(words) < 3 or words[0] != "-":
            fail(f"{def_file}: unparsed net statement: {' '.join(words[:4])}")
        parsed += 1
        if any(words[i] == "USE" and words[i + 1] == "CLOCK" for i in range(len(words) - 1)):
            name = words[1].replace("\\", "")
            drivers = [words[i + 1] for i in range(len(words) - 3) if words[i] == "(" and words[i + 2] == "X"]
            domain = domain_of(name) or (domain_of(drivers[0]) if drivers else None)
            if domain is None:
                clock_nets[name] = "other"
            else:
                clock_nets[name] = f"{domain}_leaf" if "_tree_level1_" in name else domain
        words = []
    else:
        fail(f"{def_file} has no complete NETS section")
if parsed != declared:
    fail(f"{def_file} declares {declared} nets, {parsed} parsed")
if not clock_nets:
    fail(f"{def_file} has no net with USE CLOCK")

# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.special_routing_suffix = ".SUPPLY"
config.net_property_name = "NET"
config.instance_property_name = "INSTANCE"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
outline = [layout.layer(info) for info in layout.layer_infos() if info.name == "OUTLINE"]
die = top.bbox_per_layer(outline[0]) if outline else pya.Box()
if die.empty():
    fail(f"{def_file} gave no die outline")

# CELL SIZES
# The DEF reader leaves the cells without geometry, so their boxes come from the LEF sizes.
sizes = {}
for lef in config.lef_files:
    with open(lef) as handle:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+)", handle.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))

# PICTURE LAYERS
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)


def shapes(name):
    return canvas.shapes(picture.layer(pya.LayerInfo(name)))


def marker(center, side):
    half = round(side / 2 / layout.dbu)
    return pya.Box(center.x - half, center.y - half, center.x + half, center.y + half)


shapes("DIE").insert(die)

# MACROS, TREE BUFFERS AND GATES
masters = macro_masters.split()
macros = 0
buffers = Counter()
pads = 0
gates = 0
for instance in top.each_inst():
    cell = instance.cell.name
    if cell not in sizes:
        continue
    width, height = sizes[cell]
    box = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(instance.trans)
    name = instance.property("INSTANCE") or ""
    if cell in masters:
        shapes("MACRO").insert(box)
        macros += 1
    elif "_tree_level" in name:
        layer = cell if cell in BUFFER_SIDES else "BUFFER_OTHER"
        shapes(layer).insert(marker(box.center(), BUFFER_SIDES.get(cell, 6.0)))
        buffers[cell] += 1
        pads += "_pad" in name
    elif cell == GATE_MASTER:
        shapes("GATE").insert(marker(box.center(), GATE_SIDE))
        gates += 1
if macros != 10:
    fail(f"{macros} macros found in {def_file}, expected 10")
if not buffers:
    fail(f"{def_file} has no tree buffer (no instance named *_tree_level*)")

# CLOCK WIRES
# The vias are left out, since they are smaller than a pixel.
routing = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
net_names = {}
drawn = defaultdict(set)
for info in layout.layer_infos():
    if info.name.split(";")[0] not in routing or info.name.endswith((".PIN", ".LABEL", ".BLK")):
        continue
    for shape in top.shapes(layout.layer(info)).each():
        if shape.prop_id == 0:
            continue
        if shape.prop_id not in net_names:
            net_names[shape.prop_id] = str(shape.property("NET"))
        group = clock_nets.get(net_names[shape.prop_id])
        if group is not None:
            shapes(group).insert(shape.polygon)
            drawn[group].add(net_names[shape.prop_id])
if not drawn:
    fail(f"{def_file} has clock nets but no routed shape on any of them")

# LEGEND
column = die.width() // 5
swatch = round(24 / layout.dbu)
legend = [(domain, domain, True) for domain, _, _ in DOMAINS] + [("other", "other clock nets", True)]
legend += [(size, size[7:], False) for size, _, _ in reversed(BUFFERS)] + [("GATE", "clock gate", False)]
for index, (layer, label, net) in enumerate(legend):
    x = die.left + (index % 5) * column
    y = die.bottom - round((50 + 60 * (index // 5)) / layout.dbu)
    if net:
        shapes(layer).insert(pya.Box(x, y - swatch // 6, x + 2 * swatch, y + swatch // 6))
    else:
        shapes(layer).insert(marker(pya.Point(x + swatch, y), BUFFER_SIDES.get(layer, GATE_SIDE) * 1.5))
    shapes("LABEL").insert(pya.Text(label, pya.Trans(x + 3 * swatch, y - swatch // 2)))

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


def show(name, fill, frame, pattern=0, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Leaf nets go under the trunks, and the cell markers over both.
show("DIE", 0xffffff, 0x000000, 1, 2)
show("MACRO", 0xf4e2c8, 0xb08050)
show("other", OTHER_COLOR, OTHER_COLOR)
for domain, _, leaf in DOMAINS:
    show(f"{domain}_leaf", leaf, leaf)
for domain, trunk, _ in DOMAINS:
    show(domain, trunk, trunk, 0, 2)
show("GATE", GATE_COLOR, GATE_COLOR)
for size, _, color in BUFFERS:
    show(size, color, 0x000000)
show("BUFFER_OTHER", 0xff00ff, 0x000000)
show("LABEL", 0xffffff, 0xffffff)

view.max_hier_levels = 1
frame = canvas.bbox().enlarged(round(20 / layout.dbu))
view.zoom_box(pya.DBox(frame) * layout.dbu)
height = int(WIDTH * frame.height() / frame.width())
view.save_image(out, WIDTH, height)

# SUMMARY
leaves = {domain: len(drawn[f"{domain}_leaf"]) for domain, _, _ in DOMAINS}
nets = ", ".join(f"{domain} {len(drawn[domain]) + leaves[domain]} ({leaves[domain]} leaf)" for domain in leaves)
sizes_text = ", ".join(f"{size[7:]} {buffers[size]}" for size, _, _ in reversed(BUFFERS))
others = sum(count for cell, count in buffers.items() if cell not in BUFFER_SIDES)
print(f"wrote {out}, {WIDTH} x {height} px: clock nets drawn {nets}, grey {len(drawn['other'])}, "
      f"of {len(clock_nets)} in the DEF; tree buffers {sizes_text}, other cells {others} ({pads} of all these "
      f"skew padding); clock gates {gates}; {macros} macros")
print("key: clk_smp red, clk_est blue, pclk green, scan_clk orange, leaf nets paler, other clock nets light grey; "
      "tree buffers buf_2 yellow, buf_4 white, buf_8 violet, buf_16 black, other magenta; clock gates dark grey")
