#!/usr/bin/env python3
import argparse
import csv
import math
import re
from collections import Counter, defaultdict
from pathlib import Path

from ir_common import (InputError, fail, instance_power, macro_power, pin_drops, rails, read_cells, read_pins, report,
                       same_database)

COLUMNS = ["revision", "commit", "level", "rail", "region", "rank", "x_um", "y_um", "window_um", "drop_mv",
           "drop_pct", "drop_125_pct", "local_mv", "current_ma", "worst_pin", "cells", "cause"]
MULTIPLIERS = "lane multipliers beside the SRAM strips"
CLOCK_BANKS = "clock buffers massed at the SRAM banks"
CLOCK = "clock tree"
HOLD = "hold buffers"
FILL = "fill and diodes"
# nets this wide (clock, reset, scan enable, bus enables) say nothing of where a cell belongs
WIDE_NET = 32


# a name's unit: its first levels of hierarchy, up to and including the first indexed one
def unit_of(name, level):
    parts = name.split(".")[:-1]
    if not parts:
        return f"{level} own"
    unit = []
    for part in parts[:3]:
        base = re.sub(r"\[.*", "", part)
        unit.append(base)
        if base != part:
            break
    return ".".join(unit)


# clock tree, hold, fill or a macro by instance; None for logic, which goes by its unit
def group_of(name, cell, level):
    master, kind = cell["master"], cell["class"]
    if kind.startswith("CORE_SPACER") or kind == "CORE_ANTENNACELL" or "diode" in name or master.startswith(
            "sg13g2_fill") or master.startswith("sg13g2_decap"):
        return FILL
    if kind == "BLOCK":
        return f"{name} ({master})"
    if name.startswith(("clkbuf_", "clkload", "delaybuf_", "cts_")) or "lgcp" in master:
        return CLOCK
    if name.startswith("hold"):
        return HOLD
    return None


# Logic cells take the unit of their own name, else that of their named nets, else the one most of
# their neighbours have, since synthesis names most combinational cells by number alone.
def attribute(cells, level):
    groups = {}
    fanout = Counter(net for cell in cells.values() for net in cell["nets"])
    anonymous = re.compile(r"^(_\d+_|net\d+|\w+\d+)$")
    for name, cell in cells.items():
        group = group_of(name, cell, level)
        if group is None and "." in name:
            group = unit_of(name, level)
        if group is None and name.endswith("_reg"):
            group = f"{level} own"
        if group is None:
            named = Counter(unit_of(net, level) for net in cell["nets"]
                            if fanout[net] <= WIDE_NET and not anonymous.match(net))
            if named:
                group = named.most_common(1)[0][0]
        groups[name] = group

    members = defaultdict(list)
    for name, cell in cells.items():
        for net in cell["nets"]:
            if fanout[net] <= WIDE_NET:
                members[net].append(name)
    for _ in range(6):
        changed = 0
        for name, cell in cells.items():
            if groups[name] is not None:
                continue
            votes = Counter(groups[other] for net in cell["nets"] for other in members.get(net, ())
                            if other != name and groups[other] not in (None, CLOCK, HOLD, FILL)
                            and " (" not in groups[other])
            if votes:
                groups[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return {name: group or "unattributed logic" for name, group in groups.items()}


def overlap(box, x0, y0, x1, y1):
    return max(0.0, min(box[2], x1) - max(box[0], x0)) * max(0.0, min(box[3], y1) - max(box[1], y0))


# current of each window by group, a macro's shared out by the area of its outline in the window
def window_currents(cells, power, groups, supply, size):
    currents = defaultdict(Counter)
    counts = defaultdict(Counter)
    masters = defaultdict(lambda: defaultdict(Counter))
    for name, (master, watts) in power.items():
        box = cells[name]["box"]
        amperes = watts / supply
        group = groups[name]
        first = (int(box[0] // size), int(box[1] // size))
        last = (int(max(box[0], box[2] - 1e-6) // size), int(max(box[1], box[3] - 1e-6) // size))
        area = max((box[2] - box[0]) * (box[3] - box[1]), 1e-12)
        for i in range(first[0], last[0] + 1):
            for j in range(first[1], last[1] + 1):
                share = overlap(box, i * size, j * size, (i + 1) * size, (j + 1) * size) / area
                if share <= 0:
                    continue
                currents[(i, j)][group] += amperes * share
                counts[(i, j)][group] += 1
                masters[(i, j)][group][master] += 1
    return currents, counts, masters


def describe(window, currents, counts, masters):
    total = sum(currents[window].values())
    parts = []
    for group, amperes in currents[window].most_common():
        if group == FILL or len(parts) == 3 or total <= 0:
            continue
        top_master, top_count = masters[window][group].most_common(1)[0]
        parts.append(f"{group} {100 * amperes / total:.0f}% ({counts[window][group]} cells, "
                     f"{top_count} {top_master})")
    return "; ".join(parts), total


def gap(box, window, size):
    x0, y0 = window[0] * size, window[1] * size
    return math.hypot(max(box[0] - x0 - size, 0.0, x0 - box[2]), max(box[1] - y0 - size, 0.0, y0 - box[3]))


def near(box, window, size, margin):
    x0, y0 = window[0] * size, window[1] * size
    return (box[0] - margin < x0 + size and box[2] + margin > x0 and box[1] - margin < y0 + size
            and box[3] + margin > y0)


def place(window, size, cells, die):
    centre = ((window[0] + 0.5) * size, (window[1] + 0.5) * size)
    for name, cell in sorted(cells.items()):
        if cell["class"] == "BLOCK" and near(cell["box"], window, size, 20.0) and not name.startswith("u_lane"):
            return f"beside {name.split('.')[0]}"
    columns = ["west", "", "east"]
    rows = ["south", "", "north"]
    column = columns[min(2, int(3 * (centre[0] - die[0]) / (die[2] - die[0])))]
    row = rows[min(2, int(3 * (centre[1] - die[1]) / (die[3] - die[1])))]
    return "-".join(part for part in (row, column) if part) or "centre"


def main():
    parser = argparse.ArgumentParser(description="Static-drop regions of one revision and level, kept in a table "
                                                 "across revisions.")
    parser.add_argument("--revision", required=True, help="name of the grid revision in the table")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder with power and ir")
    parser.add_argument("--cells", required=True, help="instance table of the analysed database (ir_cells.tcl)")
    parser.add_argument("--pins", required=True, help="supply pins of the analysed database (ir_cells.tcl)")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the macros' power")
    parser.add_argument("--odb", help="the analysed database, checked against the sign-off's inputs")
    parser.add_argument("--supply", type=float, required=True, help="supply of the drop analysis, V")
    parser.add_argument("--table", required=True)
    parser.add_argument("--window", type=float, default=100.0, help="window edge, um")
    parser.add_argument("--others", type=int, default=3, help="worst further regions for each rail")
    parser.add_argument("--spacing", type=int, default=3, help="least distance of two listed windows, in windows")
    parser.add_argument("--multiplier", default="u_datapath.g_one.u_multiplier")
    parser.add_argument("--sram", default="RM_IHPSG13_", help="master prefix of the SRAM macros")
    parser.add_argument("--share", type=float, default=0.25,
                        help="least share of a window's current that names a group as its cause")
    arguments = parser.parse_args()
    tool = "ir regions"

    folder = Path(arguments.signoff)
    size = arguments.window
    try:
        cells = read_cells(Path(arguments.cells))
        supply_pins = read_pins(Path(arguments.pins))
        power = instance_power(folder)
        added = macro_power(arguments.config)
        data, power_mw = report(folder)
        if arguments.odb:
            same_database(arguments.odb, data, folder)
        nets = rails(folder)
        drops = {net: pin_drops(folder, net, arguments.supply) for net in nets}
    except InputError as error:
        fail(tool, error)

    # The lanes' views carry no power: the analysis adds each one's macro_mw, and so do the windows.
    missing = sorted(set(power) - set(cells))
    if missing:
        fail(tool, f"{len(missing)} instances of the power run are not in {arguments.cells}, first {missing[0]}")
    power = {name: (master, watts + 1e-3 * added.get(master, 0.0)) for name, (master, watts) in power.items()}
    total_mw = 1e3 * sum(watts for _, watts in power.values())
    if abs(total_mw - power_mw) > 1e-3 * power_mw:
        fail(tool, f"instances and macro_mw give {total_mw:.2f} mW, the power run {power_mw:.2f} mW")

    groups = attribute(cells, arguments.level)
    currents, counts, masters = window_currents(cells, power, groups, arguments.supply, size)
    srams = [(name.split(".")[0], cell["box"]) for name, cell in sorted(cells.items())
             if cell["master"].startswith(arguments.sram)]
    die = (min(cell["box"][0] for cell in cells.values()), min(cell["box"][1] for cell in cells.values()),
           max(cell["box"][2] for cell in cells.values()), max(cell["box"][3] for cell in cells.values()))

    entries = []
    print(f"drop regions of {arguments.level}, revision {arguments.revision} ({arguments.commit}), "
          f"{size:g} um windows, {total_mw:.2f} mW at {arguments.supply:g} V")
    for net in nets:
        pins, _ = drops[net]
        layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        shapes = [(layer, box) for name, layer, box in supply_pins if name == net]
        if not shapes:
            fail(tool, f"{arguments.pins} has no pin of {net}")
        highest = max((layer for layer, _ in shapes), key=lambda layer: layers.index(layer) if layer in layers else -1)
        feeds = [box for layer, box in shapes if layer == highest]

        def source_distance(window):
            x, y = (window[0] + 0.5) * size, (window[1] + 0.5) * size
            return min(math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
                       for box in feeds)

        worst = {}
        for instance, terminal, x, y, drop in pins:
            window = (int(x // size), int(y // size))
            if window not in worst or drop > worst[window][0]:
                worst[window] = (drop, f"{instance}/{terminal} at {x:.2f} {y:.2f}")
        ranked = sorted(worst, key=lambda window: worst[window][0], reverse=True)
        rank = {window: number for number, window in enumerate(ranked, 1)}

        def local(window):
            around = [worst[(window[0] + i, window[1] + j)][0] for i in (-1, 0, 1) for j in (-1, 0, 1)
                      if (i, j) != (0, 0) and (window[0] + i, window[1] + j) in worst]
            return worst[window][0] - (sum(around) / len(around) if around else 0.0)

        def share(window, group):
            total = sum(currents[window].values())
            return currents[window][group] / total if total > 0 else 0.0

        def clock_share(window):
            # the bank's own array current is left out, so that the tree beside it counts
            rest = sum(amperes for group, amperes in currents[window].items() if arguments.sram not in group)
            return currents[window][CLOCK] / rest if rest > 0 else 0.0

        listed = []

        def pick(region, group, candidates, amount):
            if candidates:
                listed.append((region, group, max(candidates, key=lambda window: worst[window][0]), True))
                return
            scored = [window for window in worst if amount(window) > 0]
            if scored:
                listed.append((region, group, max(scored, key=amount), False))

        # the two hot spots of the Statement of Work, wherever they rank
        if any(groups[name] == arguments.multiplier for name in power):
            pick(MULTIPLIERS, arguments.multiplier,
                 [window for window in worst if share(window, arguments.multiplier) >= arguments.share],
                 lambda window: currents[window][arguments.multiplier])
        if srams:
            beside = {window for window in worst if any(near(box, window, size, 20.0) for _, box in srams)}
            pick(CLOCK_BANKS, CLOCK, [window for window in beside if clock_share(window) >= arguments.share],
                 lambda window: currents[window][CLOCK] if window in beside else 0.0)

        # then the worst others, apart from those listed
        for window in ranked:
            if sum(1 for region, _, _, _ in listed if region not in (MULTIPLIERS, CLOCK_BANKS)) >= arguments.others:
                break
            if any(max(abs(window[0] - other[0]), abs(window[1] - other[1])) < arguments.spacing
                   for _, _, other, _ in listed):
                continue
            leading = currents[window].most_common(1)
            group = leading[0][0] if leading and leading[0][1] > 0 else "no cell current"
            listed.append((f"{group} ({place(window, size, cells, die)})", group, window, True))

        for region, group, window, qualified in listed:
            drop, pin = worst[window]
            cells_text, total = describe(window, currents, counts, masters)
            own = local(window)
            if region == CLOCK_BANKS:
                cause = f"clock buffers and dummy loads draw {100 * clock_share(window):.0f}% of the cells' current"
            else:
                cause = f"{group} draws {100 * share(window, group):.0f}% of the window's current"
            if srams:
                name, box = min(srams, key=lambda sram: gap(sram[1], window, size))
                cause += f", {gap(box, window, size):.0f} um from {name}"
            if not qualified:
                cause += (f"; no window reaches {100 * arguments.share:.0f}%, so the one with the most of that "
                          f"current is listed")
            if own < 0.25 * drop:
                cause += (f"; the drop is mostly shared with the windows around, which average "
                          f"{1e3 * (drop - own):.3f} mV, this one adding {1e3 * own:.3f} mV")
            else:
                cause += f"; the drop is mostly local, {1e3 * own:.3f} mV above the windows around"
            cause += f"; nearest source {source_distance(window):.0f} um away on {highest}"
            entry = [arguments.revision, arguments.commit, arguments.level, net, region, rank[window],
                     f"{window[0] * size:.0f}", f"{window[1] * size:.0f}", f"{size:g}", f"{1e3 * drop:.3f}",
                     f"{100 * drop / arguments.supply:.4f}", f"{125 * drop / arguments.supply:.4f}",
                     f"{1e3 * own:.3f}", f"{1e3 * total:.3f}", pin, cells_text, cause]
            entries.append(entry)
            print(f"{net:<4} {rank[window]:>5} ({entry[6]:>5}, {entry[7]:>5}) {entry[9]:>8} mV {entry[10]:>7}% "
                  f"local {entry[12]:>7} mV {entry[13]:>8} mA  {region}")
        print(f"{net:<4} {len(worst)} windows with pins of {len(pins)}")

    # rows of the same revision and level are replaced, the others kept in their order
    table = Path(arguments.table)
    kept = []
    if table.is_file():
        with open(table, newline="") as stream:
            rows = list(csv.reader(stream))
        if not rows or rows[0] != COLUMNS:
            fail(tool, f"{table} does not start with the header {','.join(COLUMNS)}")
        kept = [row for row in rows[1:] if (row[0], row[2]) != (arguments.revision, arguments.level)]
    with open(table, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(kept + entries)
    print(f"ir regions: {len(entries)} rows of {arguments.revision} {arguments.level} in {table}")


if __name__ == "__main__":
    main()
