#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"clock tree paths: {text}")
    sys.exit(1)


def pin_paths(text, pin):
    found = re.search(rf'^\s*pin\("?{re.escape(pin)}"?\)\s*\{{(.*?)^\s{{4}}\}}', text, re.S | re.M)
    if not found:
        return None
    paths = {}
    for kind, rise, fall in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*"
                                       r'values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\);',
                                       found.group(1)):
        paths[kind] = (float(rise), float(fall))
    return paths


def main():
    parser = argparse.ArgumentParser(description="Insertion delay of each clock pin in Liberty timing models, "
                                     "from their min and max clock tree paths.")
    parser.add_argument("--view", nargs=2, action="append", required=True, metavar=("CORNER", "LIB"))
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--run", required=True, help="name of the run, for the header")
    arguments = parser.parse_args()

    print(f"clock insertion of the Liberty views, run {arguments.run}, rising edge (falling edge in parentheses)")
    print(f"{'corner':<6} {'clock':<8} {'min_ns':>16} {'max_ns':>16} {'spread_ns':>9}")
    for corner, lib in arguments.view:
        if not Path(lib).is_file():
            fail(f"no view {lib}")
        text = Path(lib).read_text()
        for clock in arguments.clock:
            paths = pin_paths(text, clock)
            if paths is None:
                fail(f"{lib} has no pin {clock}")
            if set(paths) != {"min", "max"}:
                fail(f"{lib}: pin {clock} lacks a min or max clock tree path")
            low, high = paths["min"], paths["max"]
            print(f"{corner:<6} {clock:<8} {low[0]:>7.3f} ({low[1]:>6.3f}) {high[0]:>7.3f} ({high[1]:>6.3f}) "
                  f"{high[0] - low[0]:>9.3f}")


if __name__ == "__main__":
    main()
