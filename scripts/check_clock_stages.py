#!/usr/bin/env python3
"""Stage aims of the clock trees, read from the clock reports of the tree stage, global route and final."""
import argparse
import re
import sys

ROW = re.compile(r"^(func|shift|capture)\s+(clk_smp|clk_est)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(PASS|FAIL)$")
KNOWN = (
    re.compile(r"^clock skew and insertion, "),
    re.compile(r"^database "),
    re.compile(r"^root multiplexer selects "),
    re.compile(r"^mode\s+domain\s+clock\s+sinks"),
    re.compile(r"^\s+earliest \S+, latest \S+$"),
)
MODES = ("func", "shift", "capture")
DOMAINS = ("clk_smp", "clk_est")


def read_report(path):
    rows = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        match = ROW.match(line)
        if match:
            key = (match.group(1), match.group(2))
            if key in rows:
                sys.exit(f"FAIL: {path}:{number}: second row for {key[0]} {key[1]}")
            rows[key] = {"skew": float(match.group(7)), "insertion": float(match.group(8))}
        elif not line.strip() or not any(pattern.match(line) for pattern in KNOWN):
            sys.exit(f"FAIL: {path}:{number}: unparsed line '{line}'")
    missing = [f"{mode} {domain}" for mode in MODES for domain in DOMAINS if (mode, domain) not in rows]
    if missing:
        sys.exit(f"FAIL: {path}: no row for {', '.join(missing)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree")
    parser.add_argument("route")
    parser.add_argument("final")
    parser.add_argument("--tree-skew", type=float, required=True)
    parser.add_argument("--tree-insertion", type=float, required=True)
    parser.add_argument("--route-insertion", type=float, required=True)
    parser.add_argument("--drift", type=float, required=True)
    parser.add_argument("--pending", help="pending list; a row named skew-drift lets a drift miss stand")
    args = parser.parse_args()

    drift_pending = False
    if args.pending:
        try:
            with open(args.pending) as handle:
                drift_pending = any(line.split()[:1] == ["skew-drift"] for line in handle)
        except OSError as error:
            sys.exit(f"FAIL: cannot read {args.pending}: {error}")

    tree = read_report(args.tree)
    route = read_report(args.route)
    final = read_report(args.final)

    failed = 0
    pending = 0
    print(f"{'mode':8} {'domain':8} {'tree skew':>10} {'tree ins':>9} {'grt ins':>8} {'grt skew':>9} {'final skew':>11} {'drift':>7}  result")
    for mode in MODES:
        for domain in DOMAINS:
            key = (mode, domain)
            drift = final[key]["skew"] - route[key]["skew"]
            misses = []
            if tree[key]["skew"] > args.tree_skew:
                misses.append(f"tree stage skew over {args.tree_skew:.2f}")
            if tree[key]["insertion"] > args.tree_insertion:
                misses.append(f"tree stage insertion over {args.tree_insertion:.2f}")
            if route[key]["insertion"] > args.route_insertion:
                misses.append(f"global route insertion over {args.route_insertion:.2f}")
            if drift > args.drift:
                misses.append(f"drift over {args.drift:.2f}")
            if misses == [f"drift over {args.drift:.2f}"] and drift_pending:
                pending += 1
                result = f"MISSED drift over {args.drift:.2f}, pending as skew-drift"
            else:
                failed += bool(misses)
                result = "FAIL " + ", ".join(misses) if misses else "PASS"
            print(f"{mode:8} {domain:8} {tree[key]['skew']:10.3f} {tree[key]['insertion']:9.3f} {route[key]['insertion']:8.3f} "
                  f"{route[key]['skew']:9.3f} {final[key]['skew']:11.3f} {drift:+7.3f}  {result}")
    print(f"clock stage aims: {failed} failed, {pending} missed on drift alone and pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
