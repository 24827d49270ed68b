#!/usr/bin/env python3
"""Report of the kit's antenna deck, run with each diffusion counted from the layer that joins it.

Reads the deck's report database, takes the worst cumulative ratio of each gate over the layers, names the
component of the final DEF that holds the gate, and writes one line a gate. A metal ratio (Ant.b) up to the
tolerance stands and is listed; a metal ratio above it, and any item of another rule, fails the check. A report
without the rules' categories, or with an item that cannot be read, fails too.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]


def components(def_path, sizes):
    """Components of the DEF as (name, master, x0, y0, x1, y1) in um, from their placement and the LEF sizes."""
    result = []
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError(f"no UNITS in {def_path}")
    units = int(match.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in section.split(";"):
        found = pattern.search(entry)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        result.append((name, master, x0, y0, x0 + width, y0 + height))
    return result


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, required=True, help="the rule's metal ratio")
    parser.add_argument("--tolerance", type=float, required=True, help="metal ratio that may stand")
    parser.add_argument("--def-file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"ANTENNA FAIL: cannot read {args.report}: {error}")
        return 1
    names = [c.findtext("name") for c in root.iter("category")]
    wanted = [f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS] + ["Ant.a", "Ant.c"]
    absent = [name for name in wanted if name not in names]
    if absent:
        print(f"ANTENNA FAIL: the report has no category {', '.join(absent)}")
        return 1

    gates = {}
    others = {}
    unread = 0
    items = root.find("items")
    for item in items.findall("item") if items is not None else []:
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if found:
                values[found.group(1)] = float(found.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[\d.]+,-?[\d.]+", polygon or "")]
        if not points:
            unread += 1
            continue
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        key = (round(x, 3), round(y, 3))
        if category.startswith("Ant.b_") and category[6:] in METALS:
            layer = METALS.index(category[6:])
            if not all(k in values for k in METAL_KEYS[:layer + 1]):
                unread += 1
                continue
            ratio = sum(values[k] for k in METAL_KEYS[:layer + 1])
            if key not in gates or ratio > gates[key][0]:
                gates[key] = (ratio, category[6:])
        else:
            others.setdefault(category, []).append(key)

    sizes = lef_sizes(args.lef)
    placed = components(args.def_file, sizes) if args.def_file else []

    def holder(key):
        for name, master, x0, y0, x1, y1 in placed:
            if x0 <= key[0] <= x1 and y0 <= key[1] <= y1:
                return f"{name} ({master})"
        return "-"

    failed = 0
    standing = 0
    lines = []
    for key, (ratio, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        if ratio > args.tolerance:
            verdict = "FAIL"
            failed += 1
        elif ratio >= args.limit:
            verdict = "STANDS"
            standing += 1
        else:
            continue
        lines.append(f"{verdict} {ratio:.1f} on {layer} against {args.limit:g}: gate at ({key[0]:.3f}, {key[1]:.3f}) in {holder(key)}")
    for category, keys in sorted(others.items()):
        for key in keys:
            lines.append(f"FAIL {category}: gate at ({key[0]:.3f}, {key[1]:.3f}) in {holder(key)}")
            failed += 1
    worst = max((ratio for ratio, _ in gates.values()), default=0.0)
    summary = (f"antenna on the GDS: {len(gates)} gates at or over the metal limit {args.limit:g} "
               f"(worst {worst:.1f}), {standing} standing up to {args.tolerance:g}, {failed} failing, "
               f"{sum(len(k) for k in others.values())} items of other rules, {unread} unread items")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines + [summary]) + "\n")
    print("\n".join(lines[:40]))
    print(summary)
    if unread:
        print("ANTENNA FAIL: items that could not be read")
        return 1
    if failed:
        print("ANTENNA FAIL")
        return 1
    print("ANTENNA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
