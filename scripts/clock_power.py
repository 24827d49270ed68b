"""Share of the clock network in the workload power, from sign-off's per-instance power table."""

import csv
import re
import sys
from collections import defaultdict


def kind(instance, cell):
    if re.search(r"_pad\d+$", instance):
        return "skew padding buffers"
    if "_tree_level" in instance:
        return "tree buffers"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if "port_buffer" in instance or instance.startswith(("u_occ_", "u_pclk_mux", "u_pclk_switch", "scan_clk_")):
        return "port buffers, controllers, root multiplexers"
    if cell.startswith("RM_"):
        return "SRAMs"
    if re.match(r"sg13g2_(s?dfrbp|dll)", cell):
        return "flip-flops and latches"
    return "other logic"


CLOCK_KINDS = ["tree buffers", "skew padding buffers", "clock gates", "port buffers, controllers, root multiplexers"]


def main(path):
    totals = defaultdict(lambda: [0, 0.0])
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(rows.fieldnames or [])
        if missing:
            sys.exit(f"{path}: no column {', '.join(sorted(missing))}")
        for row in rows:
            entry = totals[kind(row["instance"], row["cell"])]
            entry[0] += 1
            entry[1] += float(row["total_w"])
    total = sum(power for _, power in totals.values())
    if total <= 0:
        sys.exit(f"{path}: no power")
    print(f"{'part':48} {'instances':>9} {'mW':>8} {'share':>7}")
    for name, (count, power) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{name:48} {count:9d} {power * 1e3:8.2f} {100 * power / total:6.1f}%")
    clock = sum(totals[name][1] for name in CLOCK_KINDS if name in totals)
    print(f"{'clock network':48} {'':9} {clock * 1e3:8.2f} {100 * clock / total:6.1f}%")
    print(f"{'total':48} {'':9} {total * 1e3:8.2f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_power.py POWER_INSTANCES_TSV")
    main(sys.argv[1])
