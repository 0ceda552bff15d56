#!/usr/bin/env python3
import argparse
import re
import sys

START = "  # removed cells, written by flow/eco/except_list.py from the ECO's eco_removed.txt\n"
END = "  # new clock sinks and their leaves\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed")
    parser.add_argument("config")
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.removed) if line.strip()]
    names.sort(key=lambda name: (re.sub(r"[0-9]+", "", name), int(re.sub(r"[^0-9]", "", name) or 0)))
    rows = []
    for first in range(0, len(names), 8):
        rows.append("  " + ", ".join(f'"{name}"' for name in names[first:first + 8]) + ",\n")

    text = open(args.config).read()
    if START not in text or END not in text:
        print(f"except list: {args.config} has no removed-cell block to replace", file=sys.stderr)
        return 1
    head, rest = text.split(START, 1)
    _, tail = rest.split(END, 1)
    with open(args.config, "w") as handle:
        handle.write(head + START + "".join(rows) + END + tail)
    print(f"except list: {len(names)} removed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
