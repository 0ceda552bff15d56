#!/usr/bin/env python3
"""The standard and the compact outline side by side, as reStructuredText tables of the release record."""
import argparse
import json
import re
import sys
from pathlib import Path

STAGES = ["placed", "cts", "repair", "grt", "route", "eco"]
PAIRS = [("lane", "fdec_lane", "fdec_lane_compact"), ("top", "fdec", "fdec_compact")]
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"outline table: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def stage_figures(build, level, stage):
    figures = {}
    for line in read_text(build / level / f"{stage}.rpt").splitlines():
        if line.startswith("slack start end"):
            break
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = float(fields[1])
    for name in ("setup_slow_wns_ns", "hold_fast_wns_ns", "utilization_pct"):
        if name not in figures:
            fail(f"{build / level / (stage + '.rpt')} has no {name}")
    return figures


def congestion(build, level):
    text = read_text(build / level / "grt.log")
    reports = text.split("Final congestion report:")
    if len(reports) < 2:
        fail(f"{build / level / 'grt.log'} has no final congestion report")
    usage = {}
    overflow = None
    for line in reports[-1].splitlines():
        fields = line.split()
        if fields and fields[0] in LAYERS:
            usage[fields[0]] = fields[3]
        elif fields and fields[0] == "Total":
            overflow = fields[-1]
            break
    if overflow is None or len(usage) != len(LAYERS):
        fail(f"{build / level / 'grt.log'}: congestion report not read")
    return usage, overflow


def figures_of(signoff, level):
    report = json.loads(read_text(signoff / level / "report.json"))
    return report["figures"]


def keyed_lines(path, pattern):
    found = {}
    for line in read_text(path).splitlines():
        match = re.match(pattern, line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 34 " + " ".join(["16"] * (len(header) - 1)), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--density", type=Path, required=True, help="lines 'LEVEL STAGE PERCENT'")
    parser.add_argument("--hold", type=Path, required=True, help="lines 'LEVEL PERCENT CELLS'")
    args = parser.parse_args()

    density = {}
    for line in read_text(args.density).splitlines():
        level, stage, value = line.split()
        density[(level, stage)] = value
    hold = {}
    for line in read_text(args.hold).splitlines():
        level, share, cells = line.split()
        hold[level] = (share, cells)

    for name, standard, compact in PAIRS:
        levels = [standard, compact]
        signed = {level: figures_of(args.signoff, level) for level in levels}
        stages = {level: {stage: stage_figures(args.build, level, stage) for stage in STAGES} for level in levels}
        routes = {level: congestion(args.build, level) for level in levels}
        for level in levels:
            for stage in ("placed", "final"):
                if (level, stage) not in density:
                    fail(f"no density of {level} {stage}")
            if level not in hold:
                fail(f"no hold cells of {level}")

        header = ["Figure", f"standard ``{standard}``", f"compact ``{compact}``"]
        rows = [
            ["die", *[f"{signed[l]['die_width_um']:.2f} x {signed[l]['die_height_um']:.2f} um, "
                      f"{signed[l]['die_area_um2']:,.0f} um2" for l in levels]],
            ["core", *[f"{signed[l]['core_area_um2']:,.0f} um2" for l in levels]],
            ["utilization, placed and routed", *[f"{stages[l]['placed']['utilization_pct']:.1f}%, "
                                                 f"{signed[l]['utilisation_pct']:.1f}%" for l in levels]],
            ["cells over their rows, placed and routed", *[f"{density[(l, 'placed')]}%, {density[(l, 'final')]}%"
                                                           for l in levels]],
            ["routed wire length", *[f"{signed[l]['wire_length_um']:,.0f} um" for l in levels]],
            ["global route overflow", *[routes[l][1] for l in levels]],
            ["global route use, Metal2 to Metal5", *[", ".join(routes[l][0][layer] for layer in LAYERS) for l in levels]],
        ]
        print(table(f"{name.capitalize()}: outline and routing", header, rows))

        rows = [[f"{stage} stage", *[f"{stages[l][stage]['setup_slow_wns_ns']:+.3f} ns" for l in levels]]
                for stage in STAGES]
        rows[STAGES.index("grt")][0] = "global route (its estimate)"
        rows[STAGES.index("route")][0] = "route stage (placement estimate)"
        rows[STAGES.index("eco")][0] = "routed and repaired (flow extraction)"
        rows.append(["sign-off setup, slow corner", *[f"{signed[l]['setup_slack_ns']:+.4f} ns" for l in levels]])
        rows.append(["sign-off hold, fast corner", *[f"{signed[l]['hold_slack_ns']:+.4f} ns" for l in levels]])
        rows.append(["hold cells, share of cell area", *[f"{hold[l][1]}, {hold[l][0]}%" for l in levels]])
        print(table(f"{name.capitalize()}: setup by stage (slow corner) and hold", header, rows))

        rows = [
            ["power at the workload", *[f"{signed[l]['power_mw']:.2f} mW" for l in levels]],
            ["static drop, worst rail", *[f"{signed[l]['ir_drop_pct']:.3f}%" for l in levels]],
            ["clock latency, spread, port skew", *[f"{signed[l]['clock_latency_ns']:.3f}, {signed[l]['clock_skew_ns']:.3f}, "
                                                  f"{signed[l]['port_skew_ns']:.3f} ns" for l in levels]],
            ["placed cells, cell area", *[f"{signed[l]['placed_cells']:,}, {signed[l]['cell_area_um2']:,.0f} um2"
                                          for l in levels]],
        ]
        print(table(f"{name.capitalize()}: power, drop and clock (sign-off)", header, rows))


if __name__ == "__main__":
    main()
