#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

HELD_METALS = {"Metal5", "TopMetal1", "TopMetal2"}
HELD_CUTS = {"Via4", "TopVia1", "TopVia2"}
ECO_METALS = {"Metal1", "Metal2", "Metal3", "Metal4"}


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|SCANCHAINS|VIAS) (\d+) ;\n(.*?)^END \1\n",
                             text, re.M | re.S):
        found[match[1]] = match
    missing = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"} - found.keys()
    if missing:
        raise SystemExit(f"metal_def: no {', '.join(sorted(missing))} section")
    return found


def statements(body):
    parts = re.split(r"^    - ", body, flags=re.M)
    if parts[0].strip():
        raise SystemExit(f"metal_def: unexpected text before the first statement: {parts[0][:60]!r}")
    result = {}
    for part in parts[1:]:
        name = part.split(None, 1)[0]
        result[name] = "    - " + part
    return result


def read_nets(path):
    text = open(path).read()
    found = sections(text)
    return text, found, statements(found["NETS"][3])


def layer_rules(lef):
    widths, wrong, vias = {}, {}, {}
    text = open(lef).read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", body):
            widths[name] = round(float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)[1]) * 1000)
            match = re.search(r"WRONGWAYWIDTH\s+([\d.]+)", body)
            wrong[name] = round(float(match[1]) * 1000) if match else widths[name]
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1", text, re.M | re.S | re.I):
        vias[name] = re.findall(r"^\s*LAYER (\S+)", body, re.M)
    return widths, wrong, vias


def routing(statement):
    """The routing of a NETS statement, split into paths; the head keeps connections and attributes."""
    parts = re.split(r"\n\s+\+ (?:ROUTED|FIXED) ", statement.rstrip().rstrip(";").rstrip(), maxsplit=1)
    if len(parts) == 1:
        return statement.rstrip().rstrip(";").rstrip(), []
    head, rest = parts
    if "NONDEFAULTRULE" in head:
        raise SystemExit(f"metal_def: {head.split()[1]} has a non-default rule, which the hold does not draw")
    return head, [path.strip() for path in re.split(r"\n\s+NEW ", rest)]


def shapes(paths, widths, wrong, vias):
    """(kind, layer, x1, y1, x2, y2): wires and patches as rectangles, vias at their points."""
    found = []
    for path in paths:
        tokens = re.findall(r"\([^)]*\)|\S+", path)
        layer = tokens[0]
        if layer not in widths:
            raise SystemExit(f"metal_def: unknown layer in path '{path[:60]}'")
        last = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token[1:-1].split()
                if len(values) == 4:
                    x, y = last[:2]
                    dx1, dy1, dx2, dy2 = map(int, values)
                    found.append(("patch", layer, x + dx1, y + dy1, x + dx2, y + dy2))
                    continue
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if last is not None and last[:2] != (x, y):
                    found.append(("wire", layer, *segment(layer, last, point, widths, wrong)))
                last = point
            elif token == "RECT":
                continue
            elif token in vias:
                found.append(("via", token, last[0], last[1], last[0], last[1]))
                cuts = vias[token]
                layer = cuts[0] if layer == cuts[-1] else cuts[-1]
            else:
                raise SystemExit(f"metal_def: cannot read '{token}' in path '{path[:60]}'")
    return found


def segment(layer, first, second, widths, wrong):
    (x1, y1, e1), (x2, y2, e2) = sorted([first, second])
    horizontal = y1 == y2
    width = widths[layer] if horizontal == (layer_direction(layer) == "horizontal") else wrong[layer]
    half = width // 2
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if horizontal:
        return x1 - e1, y1 - half, x2 + e2, y1 + half
    return x1 - half, y1 - e1, x1 + half, y2 + e2


DIRECTIONS = {}


def layer_direction(layer):
    return DIRECTIONS[layer]


def load_directions(lef):
    text = open(lef).read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        match = re.search(r"DIRECTION\s+(\w+)", body)
        if match:
            DIRECTIONS[name] = match[1].lower()


def via_layers(name, vias):
    return set(vias.get(name, []))


def held(shape, vias):
    kind, layer = shape[:2]
    if kind == "via":
        return bool(via_layers(layer, vias) & (HELD_METALS | HELD_CUTS))
    return layer in HELD_METALS


# A held net goes to SPECIALNETS with its shapes, so that the router keeps it as it is and routes
# around it. Wires become flush stripes; a rectangle with an odd width stays a plain rectangle, which
# the router widens by half its width at the ends. A stripe runs along whichever side gives it an
# even width, since the router takes the centre line of a special wire.
def special_text(head, found, vias):
    lines = []
    for kind, layer, x1, y1, x2, y2 in found:
        if kind == "via":
            lines.append(f"{vias[layer][0]} 0 ( {x1} {y1} ) {layer}")
            continue
        width_x, width_y = x2 - x1, y2 - y1
        across_y = width_y % 2 == 0 and (width_y <= width_x or width_x % 2)
        if across_y:
            lines.append(f"{layer} {width_y} + SHAPE STRIPE ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
        elif width_x % 2 == 0:
            lines.append(f"{layer} {width_x} + SHAPE STRIPE ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
        else:
            lines.append(f"RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    wires = [line for line in lines if not line.startswith("RECT ")]
    rects = [line for line in lines if line.startswith("RECT ")]
    text = head
    for rect in rects:
        text += f"\n      + {rect}"
    if wires:
        text += "\n      + ROUTED " + "\n      NEW ".join(wires)
    return text + " ;\n"


def hold(args):
    widths, wrong, vias = layer_rules(args.lef)
    load_directions(args.lef)
    eco = set(open(args.nets).read().split())
    text, found, nets = read_nets(args.patched)
    missing = eco - nets.keys()
    if missing:
        raise SystemExit(f"metal_def: ECO nets not in {args.patched}: {', '.join(sorted(missing)[:5])}")
    moved, kept = [], []
    for name, statement in nets.items():
        head, paths = routing(statement)
        if name in eco:
            if paths:
                raise SystemExit(f"metal_def: ECO net {name} still has wires")
            kept.append(statement)
        else:
            moved.append(special_text(head, shapes(paths, widths, wrong, vias), vias))
    special = found["SPECIALNETS"]
    regular = found["NETS"]
    out = (text[:special.start()] + f"SPECIALNETS {int(special[2]) + len(moved)} ;\n" + special[3] + "".join(moved)
           + "END SPECIALNETS\n" + text[special.end():regular.start()] + f"NETS {len(kept)} ;\n" + "".join(kept)
           + "END NETS\n" + text[regular.end():])
    open(args.out, "w").write(out)
    print(f"hold: {len(moved)} nets held as special wiring, {len(kept)} to route")


def splice(args):
    eco = set(open(args.nets).read().split())
    text, found, nets = read_nets(args.patched)
    _, _, routed = read_nets(args.routed)
    for name in eco:
        if name not in routed:
            raise SystemExit(f"metal_def: {name} is not in the routed nets of {args.routed}")
        if routing(routed[name])[0].split("+ USE")[0] != routing(nets[name])[0].split("+ USE")[0]:
            raise SystemExit(f"metal_def: {name} has other connections after routing")
        nets[name] = routed[name]
    regular = found["NETS"]
    out = text[:regular.start()] + f"NETS {len(nets)} ;\n" + "".join(nets.values()) + "END NETS\n" + text[regular.end():]
    open(args.out, "w").write(out)
    print(f"splice: {len(eco)} routed nets into {args.out}")


def connections(head):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0]))


def check(args):
    widths, wrong, vias = layer_rules(args.lef)
    load_directions(args.lef)
    eco = set(open(args.nets).read().split())
    before_text, before, before_nets = read_nets(args.start)
    after_text, after, after_nets = read_nets(args.final)
    failures = []

    # die, rows, tracks, vias and every section but the nets are the same text
    for word in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
        if re.findall(rf"^{word} .*$", before_text, re.M) != re.findall(rf"^{word} .*$", after_text, re.M):
            failures.append(f"{word} lines differ")
    # A layout read from DEF marks the supply pins special, which is no shape, so the mark is dropped.
    def section_text(found, section):
        text = found[section][0] if section in found else ""
        return text.replace(" + SPECIAL + DIRECTION INOUT + USE", " + DIRECTION INOUT + USE") if section == "PINS" else text
    for section in ("VIAS", "PINS", "BLOCKAGES", "SPECIALNETS", "SCANCHAINS"):
        if section_text(before, section) != section_text(after, section):
            failures.append(f"{section} section differs")

    if open(args.start_outline).read() != open(args.final_outline).read():
        failures.append("die or core area differs")

    # cells, fill included
    def cells(found):
        result = {}
        for name, statement in statements(found["COMPONENTS"][3]).items():
            fields = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)( \( \S+ \S+ \) \S+)?", statement)
            result[name] = (fields[2], place[0] if place else "")
        return result
    old, new = cells(before), cells(after)
    added = sorted(new.keys() - old.keys())
    removed = sorted(old.keys() - new.keys())
    resized = sorted(name for name in old.keys() & new.keys() if old[name][0] != new[name][0])
    moved = sorted(name for name in old.keys() & new.keys() if old[name][1] != new[name][1])
    for words, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {words}, first {names[0]}")

    # nets: every net outside the list as it was; the listed ones on Metal1 to Metal4 alone
    rerouted, reconnected, held_changed, outside_layers = [], [], [], []
    masks = set()
    for name in sorted(before_nets.keys() | after_nets.keys()):
        if name not in before_nets or name not in after_nets:
            if name not in eco:
                failures.append(f"net {name} {'added' if name in after_nets else 'removed'} outside the ECO list")
                continue
            if name not in after_nets:
                continue
        # a net that the change adds starts with no connection and no wire
        old_head, old_paths = routing(before_nets[name]) if name in before_nets else ("", [])
        new_head, new_paths = routing(after_nets[name])
        if connections(old_head) != connections(new_head):
            reconnected.append(name)
        if sorted(old_paths) != sorted(new_paths):
            rerouted.append(name)
        if name in eco:
            old_shapes = shapes(old_paths, widths, wrong, vias)
            new_shapes = shapes(new_paths, widths, wrong, vias)
            if Counter(s for s in old_shapes if held(s, vias)) != Counter(s for s in new_shapes if held(s, vias)):
                held_changed.append(name)
            difference = (Counter(old_shapes) - Counter(new_shapes)) + (Counter(new_shapes) - Counter(old_shapes))
            for shape in difference:
                masks |= via_layers(shape[1], vias) if shape[0] == "via" else {shape[1]}
            for shape in new_shapes:
                layers = via_layers(shape[1], vias) if shape[0] == "via" else {shape[1]}
                if layers - ECO_METALS - {"Via1", "Via2", "Via3"}:
                    outside_layers.append(name)
                    break
    for words, names in (("rerouted", rerouted), ("reconnected", reconnected)):
        others = [name for name in names if name not in eco]
        if others:
            failures.append(f"{len(others)} nets {words} outside the ECO list, first {others[0]}")
    if held_changed:
        failures.append(f"{len(held_changed)} ECO nets changed shapes on held layers, first {held_changed[0]}")
    if outside_layers:
        failures.append(f"{len(outside_layers)} ECO nets route outside Metal1 to Metal4, first {outside_layers[0]}")
    unchanged = sorted(eco - set(rerouted))
    if unchanged and args.every_listed:
        failures.append(f"{len(unchanged)} listed nets kept their wires, first {unchanged[0]}")
    unrouted = [name for name in eco if name in after_nets and len(connections(routing(after_nets[name])[0])) > 1
                and not routing(after_nets[name])[1]]
    if unrouted:
        failures.append(f"{len(unrouted)} ECO nets without wires, first {unrouted[0]}")

    lines = [
        f"cells {len(new)}: added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
        f"nets {len(after_nets)}: ECO list {len(eco)}, rerouted {len(rerouted)}, reconnected {len(reconnected)},"
        f" listed but routed as before {len(unchanged)}",
        f"held layers ({', '.join(sorted(HELD_CUTS | HELD_METALS))}): ECO nets changed there {len(held_changed)}",
        f"layers changed by the ECO nets: {', '.join(sorted(masks)) if masks else 'none'}",
        f"outline, special nets, pins, vias, scan chains, rows and tracks: "
        f"{'differ' if any('section' in f or 'lines' in f or 'area' in f for f in failures) else 'same'}",
    ]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("metal check: " + ("FAIL" if failures else "PASS"))
    report = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(report)
    print(report, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, needs in (("hold", ("patched", "out")), ("splice", ("patched", "routed", "out")),
                        ("check", ("start", "final", "start_outline", "final_outline"))):
        command = commands.add_parser(name)
        command.add_argument("--lef", required=name != "splice")
        command.add_argument("--nets", required=True)
        for key in needs:
            command.add_argument(f"--{key.replace('_', '-')}", required=True)
        if name == "check":
            command.add_argument("--report")
            command.add_argument("--every-listed", action="store_true", help="fail if a listed net kept its wires")
    args = parser.parse_args()
    return {"hold": hold, "splice": splice, "check": check}[args.command](args) or 0


if __name__ == "__main__":
    sys.exit(main())
