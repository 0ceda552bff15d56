#!/usr/bin/env python3
"""Clock gates of a level: registers behind each, the share of workload cycles in which its enable is
high, and the clock arrival of its registers against the free registers', from a flow stage's arrival
table (clock_gated_table) and the sign-off's activity of the workload run."""

import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"gates: {text}", file=sys.stderr)
    sys.exit(1)


def read_arrivals(path):
    if not Path(path).is_file():
        fail(f"no arrival table {path}")
    row = re.compile(r"^(\S.*?)\s+(\d+)\s+slow (-?[\d.]+) (-?[\d.]+)\s+fast (-?[\d.]+) (-?[\d.]+)(\s+outside)?$")
    free = None
    gates = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = row.match(line)
        if not match:
            fail(f"{path} line {number} is not an arrival row: {line}")
        name, count, slow_min, slow_max, fast_min, fast_max, outside = match.groups()
        entry = (int(count), float(slow_min), float(slow_max), float(fast_min), float(fast_max), bool(outside))
        if name == "free registers":
            free = entry
        else:
            gates[name] = entry
    if free is None:
        fail(f"{path} has no row for the free registers")
    return free, gates


def read_enables(path):
    if not Path(path).is_file():
        fail(f"no activity file {path}")
    pattern = re.compile(r'^set "::so::activity\((.*)\.GATE\)" \{(\S+) (\S+)\}')
    duties = {}
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            duties[match.group(1).replace("\\", "")] = float(match.group(3))
    return duties


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="a stage's gated-group arrival table")
    parser.add_argument("--activity", required=True, help="the sign-off's activity.tcl of the workload run")
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()

    free, gates = read_arrivals(arguments.arrivals)
    duties = read_enables(arguments.activity)
    missing = [name for name in gates if name not in duties]
    if missing:
        fail(f"no activity for the enable of {len(missing)} gates, first {missing[0]}")

    print(f"clock gates of {arguments.level}: arrivals from {arguments.arrivals}, enables from {arguments.activity}")
    print(f"{'gate':<52} {'flops':>5} {'enable':>6}  {'slow (ns)':>13}  {'fast (ns)':>13}")
    count, slow_min, slow_max, fast_min, fast_max, _ = free
    print(f"{'free registers':<52} {count:>5} {'':>6}  {slow_min:6.3f}-{slow_max:6.3f}  {fast_min:6.3f}-{fast_max:6.3f}")
    outside = 0
    for name in sorted(gates):
        count, slow_min, slow_max, fast_min, fast_max, out = gates[name]
        outside += out
        mark = "  outside" if out else ""
        print(f"{name:<52} {count:>5} {duties[name]:6.3f}  {slow_min:6.3f}-{slow_max:6.3f}  "
              f"{fast_min:6.3f}-{fast_max:6.3f}{mark}")
    flops = sum(entry[0] for entry in gates.values())
    print(f"{len(gates)} gates, {flops} registers behind them, {outside} groups outside the free range")


if __name__ == "__main__":
    main()
