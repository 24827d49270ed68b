"""Clock network power by part, from sign-off's per-instance power table."""

import csv
import re
import sys
from collections import defaultdict

REGISTERS = "registers and SRAMs"


def part(instance, cell, kind=None):
    """Part of the clock network that an instance belongs to, or None for the rest of the block."""
    if kind == "sink" or (kind is None and (cell.startswith("RM_") or re.match(r"sg13g2_(s?dfrbp|dll)", cell))):
        return REGISTERS
    if cell.startswith("sg13g2_slgcp"):
        if instance.startswith(("u_occ_", "u_pclk_switch")):
            return "root switch and capture gates"
        return "clock gates"
    if re.search(r"_pad\d+$", instance):
        return "skew padding buffers"
    level = re.search(r"_tree_level(\d+)_", instance)
    if level:
        return f"tree buffers, level {level.group(1)}, {cell.replace('sg13g2_', '')}"
    if "port_buffer" in instance or instance.startswith(("u_occ_", "u_pclk_mux", "u_pclk_switch", "scan_clk_")):
        return "port buffers, controllers, root multiplexers"
    if kind in ("network", "gate"):
        return "repeaters and other clock net drivers"
    return None


def read_clock_cells(path):
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if not {"instance", "kind"} <= set(rows.fieldnames or []):
            sys.exit(f"{path}: no instance and kind columns")
        return {row["instance"].replace("\\", ""): row["kind"] for row in rows}


def main(path, cells_path=None):
    kinds = read_clock_cells(cells_path) if cells_path else {}
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "internal_w", "switching_w", "total_w"} - set(rows.fieldnames or [])
        if missing:
            sys.exit(f"{path}: no column {', '.join(sorted(missing))}")
        for row in rows:
            instance = row["instance"].replace("\\", "")
            name = part(instance, row["cell"], kinds.get(instance)) or "other logic"
            entry = totals[name]
            entry[0] += 1
            entry[1] += float(row["internal_w"])
            entry[2] += float(row["switching_w"])
            entry[3] += float(row["total_w"])
    if cells_path:
        found = sum(1 for instance in kinds if kinds[instance] != "sink")
        if found == 0:
            sys.exit(f"{cells_path}: no clock network cell")
    total = sum(item[3] for item in totals.values())
    if total <= 0:
        sys.exit(f"{path}: no power")
    print(f"{'part':48} {'cells':>7} {'internal':>9} {'switching':>9} {'total mW':>9} {'share':>7}")
    network = [0.0, 0.0, 0.0]
    for name in sorted(totals, key=lambda key: (key in (REGISTERS, "other logic"), key)):
        count, internal, switching, power = totals[name]
        print(f"{name:48} {count:7d} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {power * 1e3:9.2f} {100 * power / total:6.1f}%")
        if name not in (REGISTERS, "other logic"):
            network[0] += internal
            network[1] += switching
            network[2] += power
    print(f"{'clock network':48} {'':7} {network[0] * 1e3:9.2f} {network[1] * 1e3:9.2f} {network[2] * 1e3:9.2f} "
          f"{100 * network[2] / total:6.1f}%")
    print(f"{'total':48} {'':7} {'':9} {'':9} {total * 1e3:9.2f}")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: clock_power.py POWER_INSTANCES_TSV [CLOCK_CELLS_TSV from clock_power_estimate.tcl]")
    main(*sys.argv[1:])
