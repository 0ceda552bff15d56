#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import pya

NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def fail(text):
    print(f"drc markers: {text}")
    sys.exit(1)


def markers(path):
    """(category, cell, box in um) of every item of a KLayout report database."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path} cannot be read: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        points = []
        for value in item.iter("value"):
            points += [(float(x), float(y)) for x, y in NUMBER_PAIR.findall(value.text or "")]
        if not category or not points:
            fail(f"{path}: an item without category or place")
        xs, ys = [x for x, _ in points], [y for _, y in points]
        found.append((category, cell, (min(xs), min(ys), max(xs), max(ys))))
    return found


def macro_boxes(gds, top_name, pattern):
    """Boxes in um of every placement, at any depth, of a cell whose name matches the pattern."""
    layout = pya.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    boxes = []
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if re.fullmatch(pattern, cell.name):
            box = cell.bbox().transformed(iterator.trans() * iterator.inst_trans()) * layout.dbu
            boxes.append((cell.name, (box.left, box.bottom, box.right, box.top)))
        iterator.next()
    return boxes


def inside(box, outer, slack=0.01):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def main():
    parser = argparse.ArgumentParser(description="DRC markers of a level: those of the allowed rules must lie "
                                                 "inside the kit's macros, and no other rule may have any.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reports", required=True, nargs="+", help="KLayout report databases (lyrdb)")
    parser.add_argument("--rule", default=r".*_Offgrid", help="rules whose markers may lie inside the macros")
    parser.add_argument("--macro", default=r"RM_IHPSG13_1P_\w+_bist", help="cell names of the kit's macros")
    arguments = parser.parse_args()

    boxes = macro_boxes(Path(arguments.gds), arguments.top, arguments.macro)
    if not boxes:
        fail(f"no cell matching {arguments.macro} is placed in {arguments.top}")
    print(f"{len(boxes)} placements of the kit's macros in {arguments.top}")

    total = 0
    outside = []
    for report in arguments.reports:
        path = Path(report)
        if not path.is_file():
            fail(f"no report {path}")
        found = markers(path)
        total += len(found)
        for category, cell, box in found:
            allowed = re.fullmatch(arguments.rule, category)
            if not allowed or not any(inside(box, macro) for _, macro in boxes):
                outside.append((path.name, category, cell, box))
        print(f"{path.name}: {len(found)} markers")

    for name, category, cell, box in outside[:20]:
        print(f"  {name} {category} in {cell} at ({box[0]:.3f}, {box[1]:.3f})")
    if outside:
        fail(f"{len(outside)} of {total} markers are not inside the kit's macros or break another rule")
    print(f"drc markers: all {total} markers are of {arguments.rule} inside the kit's macros")


if __name__ == "__main__":
    main()
