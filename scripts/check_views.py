import os
import re
import sys
from collections import Counter

import klayout.db as db

DESIGN = "fornacite_ce"
SRAMS = {  # instances of each macro in the plan
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 4,
    "RM_IHPSG13_1P_256x48_c2_bm_bist": 4,
    "RM_IHPSG13_2P_256x32_c2_bm_bist": 2,
}

views = sys.argv[1]
def_file = sys.argv[2]
layer_map_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
failed = 0


def passed(text):
    print(f"VIEWS PASS gds: {text}")


def miss(text):
    global failed
    print(f"VIEWS FAIL gds: {text}")
    failed += 1


def finish():
    sys.exit(1 if failed else 0)


# LAYER MAP
# Pin shapes and their labels, by LEF layer name.
pin_layers = {}
label_layers = {}
drawn_layers = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0)}   # device layers, which the map leaves out
boundary = None
with open(layer_map_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4:
            continue
        name, purposes, number, datatype = fields
        if name == "NAME" and purposes.endswith("/PIN"):
            label_layers[purposes[:-4]] = (int(number), int(datatype))
        elif purposes == "PIN,LEFPIN":
            pin_layers[name] = (int(number), int(datatype))
        elif purposes.startswith("NET,") or purposes == "VIA":
            drawn_layers[name] = (int(number), int(datatype))
        elif name == "DIEAREA":
            boundary = (int(number), int(datatype))

# ABSTRACT PINS
lef_file = os.path.join(views, f"{DESIGN}.lef")
gds_file = os.path.join(views, f"{DESIGN}.gds")
netlist_file = os.path.join(views, f"{DESIGN}.v")
for path in (lef_file, gds_file, netlist_file, def_file):
    if not os.path.exists(path):
        miss(f"no file {path}")
        finish()

size = None
lef_pins = {}
with open(lef_file) as handle:
    pin = None
    layer = None
    for line in handle:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            lef_pins[pin] = set()
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match and pin is not None:
            layer = match.group(1)
            lef_pins[pin].add(layer)
        if re.match(r"\s*END\s+(\S+)", line) and pin is not None and line.split()[1] == pin:
            pin = None
        if re.match(r"\s*OBS", line):
            break
if size is None or not lef_pins:
    miss(f"no SIZE or no pins read from {lef_file}")
    finish()

# NETLIST MACROS
netlist_srams = Counter()
with open(netlist_file) as handle:
    for line in handle:
        match = re.match(r"\s*(RM_IHPSG13_\S+)\s+\S+\s*\(", line)
        if match:
            netlist_srams[match.group(1)] += 1

# LAYOUT
layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [DESIGN]:
    miss(f"top cells {tops}, expected {DESIGN} alone")
    finish()
top = layout.top_cell()
dbu = layout.dbu
passed(f"one top cell, {DESIGN}, {layout.cells()} cells in all")

# OUTLINE
outline = None
if boundary is not None:
    index = layout.find_layer(*boundary)
    if index is not None:
        boxes = [shape.bbox() for shape in top.shapes(index).each()]
        if len(boxes) == 1:
            outline = boxes[0].to_dtype(dbu)
expected = db.DBox(0, 0, size[0], size[1])
if outline is None:
    miss("no single boundary shape in the top cell")
elif outline != expected:
    miss(f"boundary {outline}, abstract outline {expected}")
elif not expected.contains(top.dbbox().p1) or not expected.contains(top.dbbox().p2):
    miss(f"layout extends to {top.dbbox()}, beyond the outline {expected}")
else:
    passed(f"boundary {outline.width():.2f} x {outline.height():.2f} um equals the abstract's outline and holds the whole layout")

# PINS
labels = {}
for layer, (number, datatype) in label_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp))

errors = 0
for pin, layers in sorted(lef_pins.items()):
    found = labels.get(pin, [])
    placed = False
    for layer, point in found:
        if layer not in layers:
            continue
        index = layout.find_layer(*pin_layers[layer])
        if index is None:
            continue
        probe = db.Box(point, point).enlarged(1, 1)
        if any(shape.bbox().contains(point) for shape in top.shapes(index).each_overlapping(probe)):
            placed = True
    if not placed:
        if errors < 10:
            miss(f"pin {pin}: no label on {sorted(layers)} over a pin shape (labels {found})")
        errors += 1
if errors > 10:
    miss(f"{errors - 10} more pins without label")
extra = sorted(set(labels) - set(lef_pins))
if extra:
    miss(f"labels that are no pin of the abstract: {extra[:10]}")
if errors == 0 and not extra:
    passed(f"{len(lef_pins)} pins of the abstract labelled over their pin shapes, each on its abstract layer")

# KEEP-OUT
# The flow's Metal1 blockage is the keep-out with its halo on the three sides that face the core. Inside the
# keep-out proper the layout must hold no device and no metal below Metal4.
KEEPOUT_SIZE = 150.0
KEEPOUT_HALO = 20.0
keepout = None
with open(def_file) as handle:
    units = 1000
    for line in handle:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*- LAYER Metal1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            x0, y0, x1, y1 = (int(value) / units for value in match.groups())
            keepout = db.DBox(x0 + KEEPOUT_HALO, y0, x1 - KEEPOUT_HALO, y1 - KEEPOUT_HALO)
            break
if keepout is None:
    miss(f"no Metal1 blockage in {def_file}")
elif abs(keepout.width() - KEEPOUT_SIZE) > 0.01 or abs(keepout.height() - KEEPOUT_SIZE) > 0.01 \
        or abs(keepout.center().x - size[0] / 2) > 0.01:
    miss(f"keep-out {keepout} is not {KEEPOUT_SIZE:.0f} um square and centred on the south edge")
else:
    region = db.Region(keepout.to_itype(dbu))
    occupied = []
    for name in ("Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3"):
        number, datatype = drawn_layers[name]
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        inside = db.Region(top.begin_shapes_rec_touching(index, keepout.to_itype(dbu))) & region
        if not inside.is_empty():
            occupied.append(f"{name} {inside.count()}")
    if occupied:
        miss(f"keep-out {keepout} holds {', '.join(occupied)}")
    else:
        passed(f"keep-out {keepout.left:.2f} to {keepout.right:.2f} by {keepout.bottom:.2f} to {keepout.top:.2f} um "
               "holds no device and nothing from Metal1 to Metal3")

    # The abstract leaves Metal1 to Metal3 open from the keep-out down to the south edge, over the keep-out's
    # width with its halo, so that strip must be empty on those layers too.
    strip = db.DBox(keepout.left - KEEPOUT_HALO, 0.0, keepout.right + KEEPOUT_HALO, keepout.bottom)
    strip_region = db.Region(strip.to_itype(dbu))
    occupied = []
    for name in ("Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3"):
        number, datatype = drawn_layers[name]
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        inside = db.Region(top.begin_shapes_rec_touching(index, strip.to_itype(dbu))) & strip_region
        if not inside.is_empty():
            occupied.append(f"{name} {inside.count()}")
    if occupied:
        miss(f"strip {strip} below the keep-out holds {', '.join(occupied)}")
    else:
        passed(f"strip {strip.left:.2f} to {strip.right:.2f} by {strip.bottom:.2f} to {strip.top:.2f} um below the "
               "keep-out holds no device and nothing from Metal1 to Metal3")

# CHIP LAYER
number, datatype = pin_layers["TopMetal2"]
used = [layout.get_info(index) for index in layout.layer_indexes()
        if layout.get_info(index).layer == number and not top.bbox_per_layer(index).empty()]
if used:
    miss(f"the layout draws on TopMetal2 ({used}), which belongs to the chip")
else:
    passed("nothing on TopMetal2")

# SRAMS
placed = Counter(instance.cell.name for instance in top.each_inst() if instance.cell.name in SRAMS)
for master, count in SRAMS.items():
    cell = layout.cell(master)
    if cell is None or cell.is_empty() or cell.child_cells() + sum(cell.shapes(index).size() for index in layout.layer_indexes()) == 0:
        miss(f"{master}: no layout in the GDS")
    elif placed[master] != count or netlist_srams[master] != count:
        miss(f"{master}: {placed[master]} in the GDS, {netlist_srams[master]} in the netlist, the plan has {count}")
    else:
        passed(f"{master}: {count} placed with the kit's layout, as in the netlist")

finish()
