#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SECTIONS = ["== setup and hold", "== worst setup path of each group", "== worst 10 setup paths",
            "== worst hold path of each group", "== worst 10 hold paths", "== port budgets",
            "== worst setup path of each group, in full", "== worst hold path of each group, in full"]
NUMBER = r"(-?\d+\.\d+)"


def fail(text):
    print(f"timing summary: {text}")
    sys.exit(1)


def read_report(path, level, mode, corner):
    if not path.is_file():
        fail(f"no report {path}")
    text = path.read_text()
    for section in SECTIONS:
        if not re.search(rf"^{re.escape(section)}$", text, re.M):
            fail(f"{path} has no section '{section}'")
    if not re.search(rf"^timing report: complete, {level} {mode} {corner}$", text, re.M):
        fail(f"{path} does not end as a complete report of {level} {mode} {corner}")
    figures = {}
    for check in ("setup", "hold"):
        found = re.search(rf"^{check}\s+{NUMBER}\s+{NUMBER}\s+(\d+)$", text, re.M)
        if not found:
            fail(f"{path}: no {check} summary line")
        figures[check] = (float(found.group(1)), float(found.group(2)), int(found.group(3)))
        table = text.split(f"== worst 10 {check} paths\n", 1)[1].split("\n\n", 1)[0].splitlines()[1:]
        worst = re.match(rf"^\s*{NUMBER}\s+(\S+)\s+(\S+)\s+(\S+) -> (\S+)$", table[0]) if table else None
        if not worst:
            fail(f"{path}: no worst {check} path")
        if abs(float(worst.group(1)) - figures[check][0]) > 0.0005:
            fail(f"{path}: worst {check} path {worst.group(1)} ns differs from the summary {figures[check][0]:.3f} ns")
        figures[f"{check}_path"] = worst.groups()[1:]
    return figures


def main():
    parser = argparse.ArgumentParser(description="Summary of the hand-off timing reports, one line a report.")
    parser.add_argument("--reports", required=True, help="folder with LEVEL/timing/MODE-CORNER.rpt")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="name of the run, for the header")
    arguments = parser.parse_args()

    rows = []
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                path = Path(arguments.reports) / level / "timing" / f"{mode}-{corner}.rpt"
                rows.append((level, mode, corner, read_report(path, level, mode, corner)))

    width = max(10, *(len(level) for level in arguments.levels))
    print(f"hand-off timing of run {arguments.run}, {len(rows)} reports on the extracted final databases")
    print(f"{'level':<{width}} {'mode':<13} {'corner':<6} {'setup_wns':>9} {'setup_tns':>9} {'failing':>7} "
          f"{'hold_wns':>9} {'hold_tns':>9} {'failing':>7}  worst setup path clocks")
    misses = 0
    for level, mode, corner, figures in rows:
        setup, hold = figures["setup"], figures["hold"]
        launch, capture = figures["setup_path"][0:2]
        result = "" if setup[0] >= 0.0 and hold[0] >= 0.0 else "  MISS"
        misses += bool(result)
        print(f"{level:<{width}} {mode:<13} {corner:<6} {setup[0]:>9.3f} {setup[1]:>9.3f} {setup[2]:>7d} "
              f"{hold[0]:>9.3f} {hold[1]:>9.3f} {hold[2]:>7d}  {launch} to {capture}{result}")
    for level in arguments.levels:
        own = [figures for name, _, _, figures in rows if name == level]
        print(f"worst of {level}: setup {min(f['setup'][0] for f in own):+.3f} ns, "
              f"hold {min(f['hold'][0] for f in own):+.3f} ns")
    if misses:
        fail(f"{misses} of {len(rows)} reports show negative slack")
    print(f"timing summary: {len(rows)} reports, every one met")


if __name__ == "__main__":
    main()
