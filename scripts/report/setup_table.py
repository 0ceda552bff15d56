#!/usr/bin/env python3
"""Setup slack of the sign-off's worst paths, stage by stage, as reStructuredText tables."""

import argparse
import json
import re
import sys

STAGE_REPORTS = [
    ("placement", "placed.rpt", "placement estimate, ideal clocks"),
    ("clock tree", "cts.rpt", "placement estimate"),
    ("repair", "repair.rpt", "placement estimate"),
    ("global route", "grt.rpt", "global route estimate"),
    ("detailed route", "route.checks", "extracted"),
    ("eco", "eco.checks", "extracted"),
]


class ReportError(Exception):
    pass


def split_paths(text):
    """Each path of an OpenSTA full report, as (header lines, body lines)."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            paths.append(block.splitlines())
    return paths


def path_ends(lines):
    start = re.match(r"Startpoint: (\S+)", lines[0])
    end = None
    group = None
    for line in lines[1:6]:
        found = re.match(r"Endpoint: (\S+)", line)
        if found:
            end = found.group(1)
        found = re.match(r"Path Group: (.+)", line)
        if found:
            group = found.group(1).strip()
    if not start or not end or not group:
        raise ReportError("path without start, end or group: " + lines[0])
    return start.group(1), end, group


def read_pairs(report, count):
    with open(report) as file:
        text = file.read()
    pairs = []
    for lines in split_paths(text):
        start, end, group = path_ends(lines)
        if group != "clk":
            continue
        slack = None
        for line in lines:
            found = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if found:
                slack = float(found.group(1))
        if slack is None:
            raise ReportError(f"no slack on the path from {start} to {end} in {report}")
        pairs.append((slack, start, end))
    if not pairs:
        raise ReportError(f"no clk path in {report}")
    return sorted(pairs)[:count]


ROW = re.compile(r"^(?P<columns>[-0-9. ]*?)\s*(?P<edge>[\^v])\s+(?P<pin>\S+)(?: \((?P<cell>[^)]+)\))?\s*$")


def numbers(text):
    return [float(value) for value in text.split()]


def breakdown(lines, start):
    """Clock arrival at launch and capture, cell and wire delay, setup time, CRPR and slack of a path."""
    figures = {"cell": 0.0, "wire": 0.0, "port": 0.0, "load": 0.0}
    section = "launch"
    period = None
    launch = None
    capture = None
    for line in lines:
        text = line.strip()
        if text.endswith("data arrival time") and section == "data":
            section = "capture"
            continue
        found = re.match(r"(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$", text)
        if found:
            if section == "capture":
                period = float(found.group(2))
            continue
        found = re.match(r"(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|input external delay)$", text)
        if found:
            key = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "crpr",
                   "library setup time": "setup", "input external delay": "input_delay"}[found.group(3)]
            figures[key] = float(found.group(1))
            if key == "input_delay" and section == "launch":
                launch = float(found.group(2))
                section = "data"
            continue
        found = re.match(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$", text)
        if found:
            figures["slack"] = float(found.group(1))
            continue
        row = ROW.match(line)
        if not row:
            continue
        values = numbers(row.group("columns"))
        if len(values) < 2:
            continue
        delay, time = values[-2], values[-1]
        pin = row.group("pin")
        is_output = len(values) >= 4
        if section == "data" and is_output:
            figures["load"] += values[1]
        if section == "launch":
            if pin.startswith(start + "/") and not is_output:
                launch = time
                section = "data"
        elif section == "data":
            if row.group("cell") is None and is_output:
                figures["port"] += delay
            elif is_output:
                figures["cell"] += delay
            else:
                figures["wire"] += delay
        elif section == "capture" and not is_output and row.group("cell") and "/" in pin:
            capture = time
    if launch is None or capture is None or period is None or "slack" not in figures:
        raise ReportError(f"path from {start} is missing its launch, capture or slack")
    figures["launch"] = launch
    figures["capture"] = capture - period
    figures["data"] = figures["cell"] + figures["wire"] + figures["port"]
    return figures


def read_path_report(name):
    with open(name) as file:
        text = file.read()
    found = re.search(r"^wns_slow_ns (\S+)$", text, re.M)
    if not found:
        raise ReportError(f"no wns_slow_ns line in {name}")
    wires = re.search(r"^signal_wire_pf (\S+) clock_wire_pf (\S+)$", text, re.M)
    if not wires:
        raise ReportError(f"no wire capacitance line in {name}")
    paths = {"wires": (float(wires.group(1)), float(wires.group(2)))}
    for block in re.split(r"^path ", text, flags=re.M)[1:]:
        head, _, body = block.partition("\n")
        start, end = head.split()
        reports = split_paths(body)
        if len(reports) != 1:
            raise ReportError(f"{name}: {len(reports)} reports for the path from {start} to {end}")
        paths[(start, end)] = breakdown(reports[0], start)
    return float(found.group(1)), paths


def stage_wns(build, report):
    name = f"{build}/{report}"
    with open(name) as file:
        text = file.read()
    if report.endswith(".rpt"):
        found = re.search(r"^setup_slow_wns_ns (\S+)$", text, re.M)
    else:
        found = re.search(r"^slow .* setup_wns_ns (\S+) ", text, re.M)
    if not found:
        raise ReportError(f"no slow setup WNS in {name}")
    return float(found.group(1))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def short(name, keep=2):
    parts = name.split(".")
    return ".".join(parts[-keep:])


def make_table(args):
    rows = []
    for label, report, parasitics in STAGE_REPORTS:
        rows.append([label, parasitics, f"{stage_wns(args.build, report):+.3f}"])
    sessions = []
    for item in args.session:
        label, name = item.rsplit("=", 1)
        sessions.append((label, *read_path_report(name)))
    for label, wns, _ in sessions:
        rows.append([label, "path sessions", f"{wns:+.3f}"])
    wires = [[label, f"{paths['wires'][0]:.1f}", f"{paths['wires'][1]:.1f}"] for label, _, paths in sessions]
    with open(args.signoff_json) as file:
        figures = json.load(file)["figures"]
    key = "setup_slack_func_slow_1p08V_125C_ns"
    if key not in figures:
        raise ReportError(f"no {key} in {args.signoff_json}")
    rows.append(["sign-off", "sign-off extraction", f"{figures[key]:+.3f}"])
    print(f"Setup WNS of {args.level} at the slow corner (ns)\n")
    print(rst_table(["stage", "parasitics", "WNS"], rows))
    print(f"\nWire capacitance of {args.level} at the slow corner (pF)\n")
    print(rst_table(["session", "signal nets", "clock nets"], wires))

    pairs = read_pairs(args.signoff_report, args.count)
    for slack, start, end in pairs:
        print(f"\n{args.level}: {short(start)} to {short(end)}, sign-off slack {slack:+.3f} ns\n")
        header = ["session", "launch clock", "capture clock", "skew", "cell", "wire", "load pF", "setup", "CRPR", "slack"]
        table = []
        for label, _, paths in sessions:
            if (start, end) not in paths:
                raise ReportError(f"session {label} has no path from {start} to {end}")
            f = paths[(start, end)]
            table.append([label, f"{f['launch']:.3f}", f"{f['capture']:.3f}", f"{f['launch'] - f['capture']:.3f}",
                          f"{f['cell'] + f['port']:.3f}", f"{f['wire']:.3f}", f"{f['load']:.3f}", f"{-f['setup']:.3f}",
                          f"{f.get('crpr', 0.0):.3f}", f"{f['slack']:+.3f}"])
        print(rst_table(header, table))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pairs = commands.add_parser("pairs")
    pairs.add_argument("report")
    pairs.add_argument("--count", type=int, default=3)
    table = commands.add_parser("table")
    table.add_argument("--level", required=True)
    table.add_argument("--build", required=True)
    table.add_argument("--signoff-json", required=True)
    table.add_argument("--signoff-report", required=True)
    table.add_argument("--count", type=int, default=3)
    table.add_argument("session", nargs="+", help="LABEL=path report")
    args = parser.parse_args()
    try:
        if args.command == "pairs":
            for slack, start, end in read_pairs(args.report, args.count):
                print(start, end)
        else:
            make_table(args)
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"setup_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
