#!/usr/bin/env python3
import argparse
from pathlib import Path

from ir_common import (InputError, fail, instance_power, macro_power, pin_drops, rails, read_cells, read_pins, report,
                       same_database)

TOOL = "ir report"


def sources(pins, net):
    shapes = [(layer, box) for name, layer, box in pins if name == net]
    if not shapes:
        raise InputError(f"no supply pin of {net}")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top = max((layer for layer, _ in shapes), key=lambda layer: order.index(layer) if layer in order else -1)
    boxes = [box for layer, box in shapes if layer == top]
    if len(boxes) <= 8:
        where = ", ".join(f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})" for box in boxes)
    else:
        where = (f"x {min(box[0] for box in boxes):.2f} to {max(box[2] for box in boxes):.2f} um, "
                 f"y {min(box[1] for box in boxes):.2f} to {max(box[3] for box in boxes):.2f} um")
    return f"{len(boxes)} pin shapes on {top}: {where}"


class Level:

    def __init__(self, name, folder, cells_path, pins_path, config, supply):
        self.name = name
        self.folder = Path(folder)
        self.data, self.power_mw = report(self.folder)
        self.cells = read_cells(Path(cells_path))
        self.pins = read_pins(Path(pins_path))
        self.added = macro_power(config)
        self.power = instance_power(self.folder)
        self.nets = rails(self.folder)
        self.drops = {net: pin_drops(self.folder, net, supply) for net in self.nets}
        self.blocks = sorted(name for name, cell in self.cells.items() if cell["master"] in self.added)

    def worst(self, net, keep):
        rows = [row for row in self.drops[net][0] if keep(row[0])]
        if not rows:
            raise InputError(f"{self.folder}/ir/{net}.voltage.csv has no pin of that part")
        return max(rows, key=lambda row: row[4])


def line(part, drop, supply, limit, where):
    pct = 100 * drop / supply
    verdict = "met" if pct <= limit else "MISSED"
    return (f"{part:<24} {1e3 * drop:9.3f} {pct:8.4f} {1.25e3 * drop:9.3f} {1.25 * pct:8.4f} {limit:6.2f} "
            f"{1.25 * limit:6.2f}  {verdict:<6}  {where}"), verdict == "met"


HEADER = (f"{'part':<24} {'drop_mv':>9} {'drop_%':>8} {'x1.25_mv':>9} {'x1.25_%':>8} {'lim_%':>6} {'x1.25':>6}  "
          f"{'result':<6}  worst pin")


def main():
    parser = argparse.ArgumentParser(description="Static-drop report of each rail of a level, and the flat drop of "
                                                 "the top with its lanes.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder with power and ir")
    parser.add_argument("--cells", required=True, help="instance table of the analysed database (ir_cells.tcl)")
    parser.add_argument("--pins", required=True, help="supply pins of the analysed database (ir_cells.tcl)")
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb", help="the analysed database, checked against the sign-off's inputs")
    parser.add_argument("--lane-signoff", help="the lanes' sign-off folder, for the flat drop of the top")
    parser.add_argument("--lane-cells")
    parser.add_argument("--lane-pins")
    parser.add_argument("--lane-config")
    parser.add_argument("--lane-level", default="fdec_lane")
    parser.add_argument("--supply", type=float, required=True, help="supply of the drop analysis, V")
    parser.add_argument("--limit-pct", type=float, required=True,
                        help="the level's share of the limit at the workload's power, percent")
    parser.add_argument("--flat-limit-pct", type=float, default=1.6,
                        help="limit on the summed drop at the workload's power, percent")
    parser.add_argument("--run", required=True, help="the run that made the sign-off folder")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, help="folder for ir_NET.rpt and ir_flat.rpt")
    arguments = parser.parse_args()

    supply = arguments.supply
    try:
        level = Level(arguments.level, arguments.signoff, arguments.cells, arguments.pins, arguments.config, supply)
        lane = None
        if arguments.lane_signoff:
            lane = Level(arguments.lane_level, arguments.lane_signoff, arguments.lane_cells, arguments.lane_pins,
                         arguments.lane_config, supply)
    except InputError as error:
        fail(TOOL, error)

    database = "not given"
    if arguments.odb:
        try:
            digest = same_database(arguments.odb, level.data, arguments.signoff)
        except InputError as error:
            fail(TOOL, error)
        database = f"{arguments.odb}, sha256 {digest[:16]}, the one the sign-off read"

    own_mw = 1e3 * sum(watts for _, watts in level.power.values())
    block_mw = sum(level.added[level.cells[name]["master"]] for name in level.blocks)
    if abs(own_mw + block_mw - level.power_mw) > 1e-3 * level.power_mw:
        fail(TOOL, f"instances and macro_mw give {own_mw + block_mw:.2f} mW, the power run {level.power_mw:.2f} mW")
    power_item = level.data.get("checks", {}).get("power", {}).get("items", [])
    workload = next((item["text"] for item in power_item if item.get("name") == "total"), "")
    power_text = f"{level.power_mw:.2f} mW"
    if level.blocks:
        power_text += (f": {own_mw:.2f} mW of the level's own cells and macros, and "
                       + ", ".join(f"{name} {level.added[level.cells[name]['master']]:.2f} mW"
                                   for name in level.blocks) + " from the configuration's macro_mw")

    try:
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        missed = []
        for net in level.nets:
            rows = []
            own = level.worst(net, lambda name: name not in level.blocks)
            text, met = line(f"{level.name} cells", own[4], supply, arguments.limit_pct,
                             f"{own[0]}/{own[1]} ({own[2]:.2f}, {own[3]:.2f})")
            rows.append(text)
            missed += [] if met else [f"{net} {level.name} cells"]
            for block in level.blocks:
                pin = level.worst(net, lambda name, block=block: name == block)
                text, met = line(f"{block} pins", pin[4], supply, arguments.limit_pct,
                                 f"{pin[0]}/{pin[1]} ({pin[2]:.2f}, {pin[3]:.2f})")
                rows.append(text)
                missed += [] if met else [f"{net} {block} pins"]
            body = [
                f"Static IR drop of {level.name}, rail {net}",
                "",
                f"run        {arguments.run} (signoff {level.data.get('version', 'of unknown version')}), "
                f"commit {arguments.commit}",
                f"database   {database}",
                f"power      {power_text}",
                f"workload   {workload}" if workload else "workload   (not stated in the report)",
                f"analysis   static, supplies ideal at the sources, {supply:.2f} V",
                f"sources    {sources(level.pins, net)}",
                f"limit      the specification's 2% per rail at 1.25 times the power-virus power; "
                f"{level.name}'s share {arguments.limit_pct:g}% at the workload, "
                f"{1.25 * arguments.limit_pct:g}% at 1.25 times",
                "",
                "The workload run is the power-virus load. The drop at 1.25 times its power is the drop scaled by",
                "1.25, since the static analysis is linear in the cells' currents for a fixed activity pattern.",
                "",
                HEADER,
                *rows,
                "",
            ]
            (out / f"ir_{net}.rpt").write_text("\n".join(body))
            print("\n".join(body))

        if lane is not None:
            body = [
                f"Flat static IR drop of {level.name} with its lanes",
                "",
                f"run        {arguments.run}, commit {arguments.commit}",
                f"top        {arguments.signoff}, {level.power_mw:.2f} mW",
                f"lane       {arguments.lane_signoff}, {lane.power_mw:.2f} mW in its own run",
                f"limit      the specification's 2% per rail at 1.25 times the power-virus power, "
                f"{arguments.flat_limit_pct:g}% at the workload",
                "",
                "The levels' drops add: the top's drop at a lane's supply pins and the lane's own worst, from its",
                "pins.",
                "",
                f"{'rail':<5} {'part':<10} {'top_mv':>8} {'lane_mv':>8} {'flat_mv':>8} {'flat_%':>8} {'x1.25_%':>8} "
                f"{'lim_%':>6} {'x1.25':>6}  result",
            ]
            for net in level.nets:
                if net not in lane.nets:
                    fail(TOOL, f"the lane's sign-off has no {net} drop")
                lane_worst = lane.worst(net, lambda name: True)[4]
                parts = [("top cells", level.worst(net, lambda name: name not in level.blocks)[4], 0.0)]
                for block in level.blocks:
                    parts.append((block, level.worst(net, lambda name, block=block: name == block)[4], lane_worst))
                for part, top_drop, lane_drop in parts:
                    flat = top_drop + lane_drop
                    pct = 100 * flat / supply
                    met = pct <= arguments.flat_limit_pct
                    missed += [] if met else [f"{net} flat at {part}"]
                    body.append(f"{net:<5} {part:<10} {1e3 * top_drop:8.3f} {1e3 * lane_drop:8.3f} {1e3 * flat:8.3f} "
                                f"{pct:8.4f} {1.25 * pct:8.4f} {arguments.flat_limit_pct:6.2f} "
                                f"{1.25 * arguments.flat_limit_pct:6.2f}  {'met' if met else 'MISSED'}")
            body.append("")
            (out / "ir_flat.rpt").write_text("\n".join(body))
            print("\n".join(body))

    except InputError as error:
        fail(TOOL, error)

    if missed:
        fail(TOOL, f"{len(missed)} parts over the limit: {', '.join(missed)}")
    print(f"{TOOL}: {level.name} within the limit, reports in {out}")


if __name__ == "__main__":
    main()
