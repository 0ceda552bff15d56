#!/usr/bin/env python3
"""Prints setup and hold slack by mode and corner from sign-off reports, one column a report."""
import argparse
import json
import sys

MODES = ["func", "scan_shift", "scan_capture", "mbist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="label=report.json")
    args = parser.parse_args()
    columns = []
    for entry in args.reports:
        label, path = entry.split("=", 1)
        figures = json.load(open(path))["checks"]["slack"]["figures"]
        columns.append((label, figures))
    print("check,mode,corner," + ",".join(label for label, _ in columns))
    for check in ["setup", "hold"]:
        for mode in MODES:
            for corner in CORNERS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                values = []
                for _, figures in columns:
                    if key not in figures:
                        sys.exit(f"slack_table: {key} missing")
                    values.append(f"{figures[key]['value']:.3f}")
                print(f"{check},{mode},{corner}," + ",".join(values))


if __name__ == "__main__":
    main()
