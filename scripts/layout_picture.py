import sys

import pya

WIDTH = 1200

# LAYOUT
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.special_routing_suffix = ".SUPPLY"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    print(f"ERROR: {def_file} holds no cell")
    sys.exit(1)

# CELL SIZES
# The DEF reader leaves the standard cells without geometry, so their boxes come from the LEF sizes.
sizes = {}
for lef in config.lef_files:
    name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name is not None:
                sizes[name] = (float(words[1]), float(words[3]))

# PICTURE LAYERS
# The picture is drawn from a flat copy: one box for each cell and macro, the routing of the top cell, and the
# blockages.
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
masters = macro_masters.split()
macros = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(instance.trans)
    if name in masters:
        canvas.shapes(picture.layer(pya.LayerInfo("MACRO_BOX"))).insert(box)
        macros += 1
    else:
        canvas.shapes(picture.layer(pya.LayerInfo("CELL_BOX"))).insert(box)
if macros != 10:
    print(f"ERROR: {macros} macros found in {def_file}, expected 10")
    sys.exit(1)

# Wires and their supply shapes share a layer here, named by both.
routing = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
for info in layout.layer_infos():
    names = [part.split(".")[0] for part in info.name.split(";")]
    target = None
    if info.name == "PLACEMENT_BLK":
        target = "PLACEMENT_BLK"
    elif info.name == "Metal1.BLK":
        target = "KEEPOUT"
    elif names[0] in routing and not info.name.endswith((".PIN", ".LABEL", ".BLK")):
        target = names[0]
    if target is not None:
        canvas.shapes(picture.layer(pya.LayerInfo(target))).insert(top.shapes(layout.layer(info)))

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


# Cells and macros first, routing over them, and the keep-out on top. The Metal1 rails are left out.
show("CELL_BOX", 0xc8c8c8, 0xa0a0a0, 0)
show("MACRO_BOX", 0xf0b070, 0x804000, 0)
show("PLACEMENT_BLK", 0xffffff, 0xd08080, 1)
colors = [0xd04040, 0x30a030, 0xc08000, 0x9040c0, 0x707070]
for name, color in zip(routing, colors):
    show(name, color, color, 1 if name == "TopMetal1" else 0, True)
show("KEEPOUT", 0xff2020, 0xc00000, 2)

view.max_hier_levels = 1
view.zoom_fit()
box = canvas.dbbox()
height = int(WIDTH * box.height() / box.width())
view.save_image(out, WIDTH, height)
print(f"wrote {out}, {WIDTH} x {height} px, {macros} macros")
