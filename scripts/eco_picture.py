"""Picture of an ECO: the region round its changes, with the cells that it added, the cells of the start
layout that it removed, and the wires of its new nets.

klayout -zz -rd lefs="..." -rd macro_masters="..." -rd def_file=ECO.def -rd start_def=START.def
    -rd prefix=eco2_ -rd out=PICTURE.png -r scripts/eco_picture.py
"""
import sys

import pya

WIDTH = 1400
MARGIN = 40.0  # um round the changed cells


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name is not None:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, lef_files):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.net_property_name = "NET"
    config.instance_property_name = "INST"
    config.special_routing_suffix = ".SUPPLY"
    layout = pya.Layout()
    layout.read(path, options)
    if layout.top_cell() is None:
        print(f"ERROR: {path} holds no cell")
        sys.exit(1)
    return layout


def instances(layout, sizes):
    """Name -> (master, box in um) of every cell whose master has a size."""
    top = layout.top_cell()
    found = {}
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in sizes:
            continue
        name = instance.property("INST")
        if name is None:
            print(f"ERROR: an instance of {master} has no name in the DEF")
            sys.exit(1)
        width, height = sizes[master]
        box = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(instance.trans)
        found[str(name)] = (master, box.to_dtype(layout.dbu))
    return found


def is_filler(master):
    return master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_")


lef_list = lefs.split()
sizes = read_sizes(lef_list)
eco = read_def(def_file, lef_list)
start = read_def(start_def, lef_list)
eco_cells = instances(eco, sizes)
start_cells = instances(start, sizes)
masters = macro_masters.split()

added = {n: v for n, v in eco_cells.items() if n not in start_cells and not is_filler(v[0])}
removed = {n: v for n, v in start_cells.items() if n not in eco_cells and not is_filler(v[0])}
if not added and not removed:
    print("ERROR: the two layouts have the same cells")
    sys.exit(1)

# REGION
region = pya.DBox()
for master, box in list(added.values()) + list(removed.values()):
    region += box
region = region.enlarged(MARGIN, MARGIN)

# PICTURE LAYERS
picture = pya.Layout()
picture.dbu = eco.dbu
canvas = picture.create_cell(eco.top_cell().name)


def layer(name):
    return picture.layer(pya.LayerInfo(name))


for name, (master, box) in eco_cells.items():
    if not box.overlaps(region):
        continue
    if master in masters:
        target = "MACRO_BOX"
    elif name in added:
        target = "ADDED"
    else:
        target = "CELL_BOX"
    canvas.shapes(layer(target)).insert(box)
for name, (master, box) in removed.items():
    canvas.shapes(layer("REMOVED")).insert(box)

# Wires of the new nets: those named with the ECO's prefix, and those of the cells that it added.
new_nets = set()
top = eco.top_cell()
added_names = set(added)
wire_count = 0
for info in eco.layer_infos():
    names = [part.split(".")[0] for part in info.name.split(";")]
    if names[0] not in ("Metal2", "Metal3", "Metal4", "Metal5") or info.name.endswith((".PIN", ".LABEL", ".BLK", ".SUPPLY")):
        continue
    target = layer("WIRE_" + names[0])
    for shape in top.shapes(eco.layer(info)).each():
        net = shape.property("NET")
        if net is not None and str(net).startswith(prefix):
            canvas.shapes(target).insert(shape.dbox if shape.is_box() else shape.dpath if shape.is_path() else shape.dpolygon)
            wire_count += 1

# VIEW
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")


def show(name, fill, frame, pattern, transparent=False):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)


show("CELL_BOX", 0xe0e0e0, 0xc0c0c0, 0)
show("MACRO_BOX", 0xf0b070, 0x804000, 0)
for name, color in (("Metal2", 0xd04040), ("Metal3", 0x30a030), ("Metal4", 0xc08000), ("Metal5", 0x9040c0)):
    show("WIRE_" + name, color, color, 0, True)
show("REMOVED", 0xff4040, 0xa00000, 0)
show("ADDED", 0x2060ff, 0x0020a0, 0)

view.max_hier_levels = 1
view.zoom_box(region)
height = int(WIDTH * region.height() / region.width())
view.save_image(out, WIDTH, height)
print(f"wrote {out}, {WIDTH} x {height} px, region {region}, {len(added)} cells added, "
      f"{len(removed)} removed, {wire_count} wire shapes of new nets")
