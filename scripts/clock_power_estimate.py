"""Clock network power by part from scripts/clock_power_estimate.tcl, each cell scaled by its gate's share."""

import csv
import json
import sys
from collections import defaultdict

from clock_power import REGISTERS, part


def main(report):
    with open(report + ".cells", newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"instance", "cell", "kind", "share", "depth", "clock"}:
        sys.exit(f"{report}.cells: unexpected columns")
    # the power report writes escaped bus brackets in names, which JSON does not allow
    with open(report + ".json") as handle:
        text = handle.read().replace("\\[", "[").replace("\\]", "]")
    powers = {entry["name"]: entry for entry in json.loads(text)}
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in rows:
        name = row["instance"].replace("\\", "")
        entry = powers.get(name) or powers.get(row["instance"])
        if entry is None:
            sys.exit(f"{report}.json: no power for {row['instance']}")
        share = float(row["share"])
        item = totals[part(name, row["cell"], row["kind"])]
        item[0] += 1
        item[1] += entry["internal"] * share
        item[2] += entry["switching"] * share
        item[3] += entry["leakage"]
    print(f"{'part':52} {'cells':>6} {'internal':>9} {'switching':>9} {'total mW':>9}")
    network = [0.0, 0.0, 0.0]
    for name in sorted(totals):
        count, internal, switching, leakage = totals[name]
        print(f"{name:52} {count:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {(internal + switching + leakage) * 1e3:9.3f}")
        if name != REGISTERS:
            network[0] += internal
            network[1] += switching
            network[2] += leakage
    print(f"{'clock network, without the clock pins of registers and SRAMs':52} {'':6} {network[0] * 1e3:9.3f} "
          f"{network[1] * 1e3:9.3f} {sum(network) * 1e3:9.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_power_estimate.py REPORT (the ESTIMATE_REPORT of clock_power_estimate.tcl)")
    main(sys.argv[1])
