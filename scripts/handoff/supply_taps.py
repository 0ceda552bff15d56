#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"supply taps: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Supply pins of a LEF abstract on one layer, one line a tap.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--run", required=True, help="name of the run, for the header")
    arguments = parser.parse_args()

    if not Path(arguments.lef).is_file():
        fail(f"no LEF {arguments.lef}")
    text = Path(arguments.lef).read_text()
    macro = re.search(rf"^MACRO {re.escape(arguments.macro)}\n(.*?)^END {re.escape(arguments.macro)}$", text, re.S | re.M)
    if not macro:
        fail(f"{arguments.lef} has no macro {arguments.macro}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"{arguments.macro} has no SIZE")

    taps = []
    for pin, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", macro.group(1), re.S | re.M):
        use = re.search(r"^\s*USE (\S+)\s*;", body, re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == arguments.layer:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                taps.append((pin, use.group(1), x0, y0, x1, y1))
    rails = sorted(set(tap[0] for tap in taps))
    if not rails:
        fail(f"{arguments.macro} has no supply pin on {arguments.layer}")

    print(f"supply taps of {arguments.macro} on {arguments.layer}, from its LEF abstract, run {arguments.run}")
    print(f"outline {float(size.group(1)):.2f} x {float(size.group(2)):.2f} um")
    print(f"{'rail':<5} {'use':<7} {'x0_um':>9} {'y0_um':>9} {'x1_um':>9} {'y1_um':>9} {'centre_x':>9} {'centre_y':>9}")
    for pin, use, x0, y0, x1, y1 in sorted(taps, key=lambda tap: (tap[0], -tap[3], tap[2])):
        print(f"{pin:<5} {use:<7} {x0:>9.2f} {y0:>9.2f} {x1:>9.2f} {y1:>9.2f} {(x0 + x1) / 2:>9.2f} {(y0 + y1) / 2:>9.2f}")
    print("supply taps: " + ", ".join(f"{sum(tap[0] == rail for tap in taps)} {rail}" for rail in rails))


if __name__ == "__main__":
    main()
