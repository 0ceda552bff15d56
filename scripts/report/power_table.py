#!/usr/bin/env python3
import argparse
import csv
import json
import sys
import tomllib

GROUPS = [
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("SRAM macros", "macro_power_mw"),
]
REQUIRED = ["power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"] + [key for label, key in GROUPS]
TOLERANCE = 0.005
WORDS = {2: "two", 4: "four"}


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def figures(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if report.get("name") != level:
        fail(f"{path} is the report of {report.get('name')}, not {level}")
    if report.get("verdict") != "PASS":
        fail(f"{path}: verdict {report.get('verdict')}")
    values = report.get("figures", {})
    missing = [key for key in REQUIRED if not isinstance(values.get(key), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return {key: float(values[key]) for key in REQUIRED}


def instances(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            for row in reader:
                rows[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: {error}")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def agree(value, expected, what):
    if abs(value - expected) > TOLERANCE * max(abs(expected), 1e-9):
        fail(f"{what}: {value:.4f} mW against {expected:.4f} mW")


def main():
    parser = argparse.ArgumentParser(description="power at the workload by group, as reStructuredText")
    parser.add_argument("--top", nargs=2, metavar=("REPORT", "INSTANCES"), required=True)
    parser.add_argument("--lane", nargs=2, metavar=("REPORT", "INSTANCES"), required=True)
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, for the lanes' power")
    parser.add_argument("--scale", type=float, default=1.25, help="load of the drop limit, times the workload")
    arguments = parser.parse_args()

    top = figures(arguments.top[0], "fdec")
    lane = figures(arguments.lane[0], "fdec_lane")
    with open(arguments.config, "rb") as handle:
        counted = tomllib.load(handle).get("power", {}).get("macro_mw", {}).get("fdec_lane")
    if counted is None:
        fail(f"{arguments.config}: no [power] macro_mw for fdec_lane")
    top_cells = instances(arguments.top[1])
    lane_cells = instances(arguments.lane[1])
    lanes = sorted(name for name, (cell, power) in top_cells.items() if cell == "fdec_lane")
    if not lanes:
        fail(f"{arguments.top[1]} lists no lane")

    # The top counts each lane as a macro at the power of its configuration, so its own logic is the
    # rest. Every figure is checked against the instance table before it is printed.
    own = dict(top)
    own["macro_power_mw"] = top["macro_power_mw"] - len(lanes) * counted
    own["power_mw"] = top["power_mw"] - len(lanes) * counted
    agree(counted, lane["power_mw"], "lane power counted by the top against the lane's sign-off")
    for name, values, cells in (("top's own logic", own, top_cells), ("lane", lane, lane_cells)):
        agree(sum(values[key] for label, key in GROUPS), values["power_mw"], f"{name}: groups against the total")
        agree(values["internal_power_mw"] + values["switching_power_mw"] + values["leakage_power_mw"],
              values["power_mw"], f"{name}: internal, switching and leakage against the total")
        agree(sum(power for cell, power in cells.values()), values["power_mw"], f"{name}: instance table")
        macros = sum(power for cell, power in cells.values() if cell.startswith("RM_"))
        agree(macros, values["macro_power_mw"], f"{name}: macros in the instance table")

    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 40 30 30", "",
             "   * - Group (mW)", "     - Top's own logic", "     - Lane"]
    for label, key in GROUPS:
        lines += [f"   * - {label}", f"     - {own[key]:.2f}", f"     - {lane[key]:.2f}"]
    lines += ["   * - total", f"     - {own['power_mw']:.2f}", f"     - {lane['power_mw']:.2f}"]
    lines += ["   * - of which leakage", f"     - {own['leakage_power_mw']:.3f}",
              f"     - {lane['leakage_power_mw']:.3f}"]
    print("\n".join(lines))
    print()
    block = top["power_mw"]
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 70 30", "",
             "   * - Load", "     - Power (mW)",
             f"   * - workload, top's own logic and {WORDS.get(len(lanes), len(lanes))} lanes at {counted:.2f} mW",
             f"     - {block:.2f}",
             f"   * - {arguments.scale:g} times the workload, the load of the drop limit",
             f"     - {block * arguments.scale:.2f}"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
