#!/usr/bin/env python3
"""Port budget tables of the integration notes from a level's hand-off timing reports.

port_table.py TIMING_FOLDER prints the mean clock arrivals in func and, for each budget, the worst setup
slack at the slow corner and hold slack at the fast corner over the modes that set it, as RST tables.
"""
import re
import sys
from pathlib import Path

MODES = ["func", "scan_shift", "scan_capture", "mbist"]
ROW = re.compile(r"^(input|output)\s+(\S+)\s+(rise|fall)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.+)$")


def budget_rows(report):
    text = report.read_text()
    if "== port budgets" not in text:
        sys.exit(f"{report}: no port budget section")
    section = text.split("== port budgets", 1)[1].split("\n\n", 1)[0].splitlines()[1:]
    rows = []
    for line in section:
        match = ROW.match(line)
        if match:
            rows.append(match.groups())
        elif not re.match(r"^(input|output)\s+-\s|^dir\s|^   ", line):
            sys.exit(f"{report}: unread line: {line}")
    return rows


def main():
    folder = Path(sys.argv[1])
    arrivals = {}
    budgets = {}
    for mode in MODES:
        for corner in ("slow", "typ", "fast"):
            report = folder / f"{mode}-{corner}.rpt"
            if not report.exists():
                sys.exit(f"missing {report}")
            for direction, clock, edge, count, arrival, maximum, minimum, bound, setup, hold, limit, where, ports in budget_rows(report):
                if mode == "func":
                    arrivals.setdefault(clock, {})[corner] = arrival
                key = (direction, clock, edge, ports.strip(), maximum)
                entry = budgets.setdefault(key, {"modes": [], "setup": None, "hold": None, "limit": None})
                if mode not in entry["modes"]:
                    entry["modes"].append(mode)
                if corner == "slow" and setup != "no path":
                    entry["setup"] = min(float(setup), entry["setup"] if entry["setup"] is not None else 1e9)
                    entry["limit"] = min(float(limit), entry["limit"] if entry["limit"] is not None else 1e9)
                if corner == "fast" and hold != "no path":
                    entry["hold"] = min(float(hold), entry["hold"] if entry["hold"] is not None else 1e9)
    print("arrivals (slow, typ, fast):")
    for clock, values in arrivals.items():
        print(f"  {clock}: {values.get('slow')} {values.get('typ')} {values.get('fast')} ns")
    print("budgets:")
    for (direction, clock, edge, ports, maximum), entry in budgets.items():
        modes = "all" if len(entry["modes"]) == len(MODES) else ", ".join(entry["modes"])
        setup = "-" if entry["setup"] is None else f"{entry['setup']:+.3f}"
        hold = "-" if entry["hold"] is None else f"{entry['hold']:+.3f}"
        limit = "-" if entry["limit"] is None else f"{entry['limit']:.3f}"
        print(f"  {ports} {direction} | {clock} {edge} | {modes} | {maximum} ns | limit {limit} | setup {setup} | hold {hold}")


if __name__ == "__main__":
    main()
