#!/usr/bin/env python3
import argparse
import re
import sys

GOAL = re.compile(r'(\[\[goal\]\]\nfigure = "nets_rerouted"\nmin = )(\d+)(\nmax = )(\d+)\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
    args = parser.parse_args()

    count = len([line for line in open(args.nets) if line.strip()])
    text = open(args.config).read()
    match = GOAL.search(text)
    if not match:
        print(f"metal goal: {args.config} has no nets_rerouted goal with min and max", file=sys.stderr)
        return 1
    if args.check:
        if (int(match[2]), int(match[4])) != (count, count):
            print(f"metal goal: {args.config} expects {match[2]} to {match[4]} rerouted nets, the ECO lists {count};"
                  " run make eco-metal-goal", file=sys.stderr)
            return 1
        print(f"metal goal: {count} rerouted nets, as {args.config} expects")
        return 0
    with open(args.config, "w") as handle:
        handle.write(text[:match.start()] + f"{match[1]}{count}{match[3]}{count}\n" + text[match.end():])
    print(f"metal goal: nets_rerouted = {count} in {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
