#!/usr/bin/env python3
"""Failing setup endpoints of one stage, grouped by register bus and by unit, as reStructuredText tables."""
import argparse
import re
import sys


def bus(name):
    name = name.replace("\\", "")
    name = re.sub(r"\[[0-9]+\]", "[*]", name)
    return re.sub(r"/[A-Z_0-9]+$", "", name)


def unit(name, depth):
    name = name.replace("\\", "")
    parts = name.split("/")[0].split(".")
    if len(parts) == 1:
        return "(own logic)" if "/" in name or "_reg" in name else "(port)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--unit-depth", type=int, default=2)
    parser.add_argument("--buses", type=int, default=25)
    args = parser.parse_args()

    rows = []
    wns = tns = None
    bar = 0.0
    with open(args.report) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "wns_slow_ns":
                wns = float(fields[1])
            elif fields[0] == "bar_ns":
                bar = float(fields[1])
            elif fields[0] == "tns_slow_ns":
                tns = float(fields[1])
            elif len(fields) == 4:
                rows.append((float(fields[0]), fields[1], fields[2], int(fields[3])))
            else:
                sys.exit(f"endpoint table: unread line: {line.rstrip()}")
    if wns is None or tns is None:
        sys.exit("endpoint table: no wns_slow_ns or tns_slow_ns line")

    units = {}
    for slack, start, end, depth in rows:
        key = unit(end, args.unit_depth)
        entry = units.setdefault(key, {"count": 0, "worst": float("inf"), "depths": [], "starts": {}})
        entry["count"] += 1
        entry["worst"] = min(entry["worst"], slack)
        entry["depths"].append(depth)
        start_unit = unit(start, args.unit_depth)
        entry["starts"][start_unit] = entry["starts"].get(start_unit, 0) + 1

    print(f"{args.level}: WNS {wns:.3f} ns, TNS {tns:.3f} ns, {len(rows)} endpoints under {bar:+.3f} ns at the slow corner")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - endpoint unit\n     - endpoints\n     - worst slack (ns)\n     - logic depth\n     - start units")
    for key, entry in sorted(units.items(), key=lambda item: item[1]["worst"]):
        starts = ", ".join(f"{name} ({count})" for name, count in
                           sorted(entry["starts"].items(), key=lambda item: -item[1])[:3])
        print(f"   * - {key}\n     - {entry['count']}\n     - {entry['worst']:.3f}\n"
              f"     - {min(entry['depths'])} to {max(entry['depths'])}\n     - {starts}")
    print()

    buses = {}
    for slack, start, end, depth in rows:
        key = (bus(start), bus(end))
        entry = buses.setdefault(key, [0, float("inf"), 0])
        entry[0] += 1
        entry[1] = min(entry[1], slack)
        entry[2] = max(entry[2], depth)
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - start\n     - end\n     - endpoints\n     - worst slack (ns)\n     - depth")
    for (start, end), (count, worst, depth) in sorted(buses.items(), key=lambda item: item[1][1])[:args.buses]:
        print(f"   * - {start}\n     - {end}\n     - {count}\n     - {worst:.3f}\n     - {depth}")


if __name__ == "__main__":
    main()
