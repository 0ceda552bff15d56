#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def fail(text):
    print(f"ir flat: {text}")
    sys.exit(1)


def voltages(path):
    """(instance, voltage) of every pin row of an analyze_power_grid voltage file."""
    if not path.is_file():
        fail(f"no file {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        for name in ("Instance", "Voltage"):
            if name not in header:
                fail(f"{path} has no column {name} (header {header})")
        instance_column, voltage_column = header.index("Instance"), header.index("Voltage")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
            try:
                rows.append((row[instance_column].strip().replace("\\", ""), float(row[voltage_column])))
            except ValueError:
                fail(f"{path}:{number}: '{row[voltage_column]}' is not a number")
    if not rows:
        fail(f"{path} holds no row")
    return rows


def drop(value, supply, ground):
    return value if ground else supply - value


def main():
    parser = argparse.ArgumentParser(description="Flat static drop: the top's drop at each lane's supply pins "
                                                 "plus the lane's own worst drop, against the shared limit.")
    parser.add_argument("--top-ir", required=True)
    parser.add_argument("--lane-ir", required=True)
    parser.add_argument("--lanes", nargs="+", default=["u_lane0", "u_lane1", "u_lane2", "u_lane3"])
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of both analyses, V")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit on the summed drop, percent")
    arguments = parser.parse_args()

    top_folder, lane_folder = Path(arguments.top_ir), Path(arguments.lane_ir)
    nets = sorted(path.name[:-len(".voltage.csv")] for path in top_folder.glob("*.voltage.csv"))
    if not nets:
        fail(f"no NET.voltage.csv in {top_folder}")

    print(f"{'net':<6} {'where':<10} {'top_mv':>8} {'lane_mv':>8} {'flat_mv':>8} {'flat_pct':>8}")
    worst_pct = 0.0
    for net in nets:
        top_rows = voltages(top_folder / f"{net}.voltage.csv")
        lane_rows = voltages(lane_folder / f"{net}.voltage.csv")
        ground = sum(value for _, value in top_rows) / len(top_rows) < arguments.supply / 2
        lane_worst = max(drop(value, arguments.supply, ground) for _, value in lane_rows)
        if lane_worst < 0 or lane_worst > arguments.supply:
            fail(f"lane {net} drop {lane_worst:.4f} V lies outside 0 to {arguments.supply:g} V; check --supply")

        # the top's own cells, then each lane through its pins
        own = [drop(value, arguments.supply, ground) for name, value in top_rows if name not in arguments.lanes]
        results = [("top cells", max(own) if own else 0.0, 0.0)]
        for lane in arguments.lanes:
            pins = [drop(value, arguments.supply, ground) for name, value in top_rows if name == lane]
            if not pins:
                fail(f"{top_folder / (net + '.voltage.csv')} has no pin of {lane}")
            results.append((lane, max(pins), lane_worst))
        for where, top_drop, lane_drop in results:
            flat = top_drop + lane_drop
            pct = 100.0 * flat / arguments.supply
            worst_pct = max(worst_pct, pct)
            print(f"{net:<6} {where:<10} {1e3 * top_drop:8.3f} {1e3 * lane_drop:8.3f} {1e3 * flat:8.3f} {pct:8.3f}")

    if worst_pct > arguments.limit_pct:
        fail(f"worst flat drop {worst_pct:.3f}% over {arguments.limit_pct:g}%")
    print(f"ir flat: worst {worst_pct:.3f}%, limit {arguments.limit_pct:g}%")


if __name__ == "__main__":
    main()
