#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

UNITS = {
    "fdec": [
        ("transform core", ["u_fft_core"]),
        ("reorder buffers", ["u_spectrum_buffer", "u_tail_buffer", "u_grad_buffer"]),
        ("ingress and sample-buffer control",
         ["u_ref_ingress", "u_rcv_ingress", "u_ref_control", "u_rcv_control", "u_ref_buf", "u_rcv_buf"]),
        ("scheduler and transform feed", ["u_scheduler", "u_transform_feed"]),
        ("bin router and lane bus", ["u_bin_router", "g_lane_bus"]),
        ("error unit", ["u_error_unit"]),
        ("egress", ["u_egress"]),
        ("register port and bank", ["u_reg_port", "u_reg_bank", "u_reg_clock_mux"]),
        ("test data register", ["u_tdr"]),
        ("memory controller", ["u_mem_ctrl"]),
        ("memory BIST", ["u_mem_ctrl.u_march"]),
        ("reset control and top-level registers", ["u_reset_ctrl", ""]),
    ],
    "fdec_lane": [
        ("datapath", ["u_datapath"]),
        ("multiplier", ["u_datapath.g_one.u_multiplier", "u_datapath.g_two.u_filter_multiplier",
                        "u_datapath.g_two.u_gradient_multiplier"]),
        ("control", [""]),
        ("memory BIST", ["u_bist"]),
    ],
}

# cells that placement adds, by the names that the flow's tools give them
ADDED = [
    ("tree", re.compile(r"^(clkbuf_|clkload|delaybuf_)")),
    ("hold", re.compile(r"^hold[0-9]+$")),
    ("repair", re.compile(r"^(place|fanout|wire|load_slew|max_cap|max_length|rebuffer|split|input|output)[0-9]+$")),
    ("scan", re.compile(r"^chain_(in|out)_")),
]
STAGES = ["first", "final", "placed"]
ESTIMATE = {"fdec": 18000, "fdec_lane": 16000}
WORDS = {2: "two", 4: "four"}
HARDENED = {"fdec_lane"}


def fail(message):
    print(f"size_table: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def scope_key(path):
    return re.sub(r"\[[0-9]+\]", "", path)


class UnitMap:
    def __init__(self, level):
        self.entries = []
        for unit, prefixes in UNITS[level]:
            for prefix in prefixes:
                self.entries.append((prefix, unit))
        self.entries.sort(key=lambda entry: -len(entry[0]))
        self.units = [unit for unit, prefixes in UNITS[level]]

    def unit(self, path):
        key = scope_key(path)
        for prefix, unit in self.entries:
            if prefix == "" or key == prefix or key.startswith(prefix + "."):
                return unit
        fail(f"no unit for scope {path}")


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        root = self.parent.setdefault(item, item)
        while self.parent[root] != root:
            root = self.parent[root]
        while item != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


# liberty: area and pin directions of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        pin = None
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
                if match and cell is None:
                    cell = match.group(1)
                    cells[cell] = {"area": None, "pins": {}}
                    cell_depth = depth
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]:]+)\"?\s*\)\s*\{", line)
                if match and cell is not None and depth == cell_depth + 1:
                    pin = re.sub(r"\[.*", "", match.group(2))
                    pin_depth = depth
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell is not None and depth == cell_depth + 1:
                    cells[cell]["area"] = float(match.group(1))
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None and depth == pin_depth + 1:
                    cells[cell]["pins"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        fail("no cells in the liberty files")
    return cells


# the RTL's hierarchy: every named net bit and the scope of the logic that drives it
def read_hierarchy(path, top):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        fail(f"{path} holds no module {top}")
    nets = UnionFind()
    drivers = {}
    names = {}
    scopes = set()
    counter = [0]

    def blackbox(module):
        attributes = module.get("attributes", {})
        return "blackbox" in attributes or "whitebox" in attributes

    def walk(module_name, path, outer):
        module = modules[module_name]
        scopes.add(path)
        local = {}

        def net(bit):
            if bit not in local:
                counter[0] += 1
                local[bit] = counter[0]
            return local[bit]

        for port_name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and (port_name, index) in outer:
                    nets.union(outer[(port_name, index)], net(bit))
        for cell_name, cell in module["cells"].items():
            cell_path = f"{path}.{cell_name}" if path else cell_name
            kind = cell["type"]
            if kind in modules and not blackbox(modules[kind]):
                inner = {}
                for port_name, bits in cell["connections"].items():
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            inner[(port_name, index)] = net(bit)
                walk(kind, cell_path, inner)
                continue
            if kind in ("$buf", "$pos"):
                for source, sink in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    if isinstance(source, int) and isinstance(sink, int):
                        nets.union(net(source), net(sink))
                continue
            directions = cell.get("port_directions", {})
            scope = cell_path if kind in modules else path
            if kind in modules:
                scopes.add(cell_path)
            for port_name, bits in cell["connections"].items():
                if directions.get(port_name) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            drivers[net(bit)] = scope
        for net_name, entry in module["netnames"].items():
            if entry.get("hide_name"):
                continue
            full = f"{path}.{net_name}" if path else net_name
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                number = offset + (len(bits) - 1 - index if entry.get("upto") else index)
                names[f"{full}[{number}]"] = net(bit)
                if len(bits) == 1:
                    names[full] = net(bit)

    walk(top, "", {})
    scope_of = {}
    for net_id, scope in drivers.items():
        scope_of[nets.find(net_id)] = scope
    resolved = {}
    for name, net_id in names.items():
        root = nets.find(net_id)
        if root in scope_of:
            resolved[name] = scope_of[root]
    return resolved, scopes


def enclosing_scope(name, scopes):
    parts = name.split(".")
    for count in range(len(parts) - 1, 0, -1):
        candidate = ".".join(parts[:count])
        if candidate in scopes:
            return candidate
    return None


class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}

    def add_cell(self, name, master, area, outputs, inputs, kind="CORE"):
        self.cells[name] = {"master": master, "area": area, "outputs": outputs, "inputs": inputs, "kind": kind}


# flat gate-level Verilog as Yosys writes it
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|[0-9]+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|[0-9]+|[(){}\[\],.:=;]")


def read_verilog(path, liberty):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    widths = {}
    netlist = Netlist()
    aliases = UnionFind()
    position = 0

    def expect(index, token):
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "the end"
            fail(f"{path}: {token} expected, {found} found after {' '.join(tokens[max(0, index - 4):index])}")

    def expression(start):
        if tokens[start] == "{":
            bits = []
            index = start + 1
            while tokens[index] != "}":
                part, index = expression(index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        token = tokens[start]
        if "'" in token:
            return [None] * int(token.split("'")[0]), start + 1
        name = plain(token)
        if tokens[start + 1] == "[":
            high = int(tokens[start + 2])
            if tokens[start + 3] == ":":
                low = int(tokens[start + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 6
            return [f"{name}[{high}]"], start + 4
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 1
        return [name], start + 1

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    position += 1
    while tokens[position] != ";":
        position += 1
    position += 1
    directions = {}
    while tokens[position] != "endmodule":
        token = tokens[position]
        if token in ("wire", "input", "output", "inout", "reg"):
            kind = token
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            name = plain(tokens[position])
            widths[name] = width
            if kind in ("input", "output"):
                directions[name] = kind
            expect(position + 1, ";")
            position += 2
        elif token == "assign":
            left, position = expression(position + 1)
            expect(position, "=")
            right, position = expression(position + 1)
            expect(position, ";")
            for sink, source in zip(left, right):
                if sink is not None and source is not None:
                    aliases.union(sink, source)
            position += 1
        else:
            master = token
            if master in HARDENED:
                while tokens[position] != ";":
                    position += 1
                position += 1
                netlist.add_cell(f"{master} {len(netlist.cells)}", master, 0.0, [], [], "BLOCK")
                continue
            name = plain(tokens[position + 1])
            expect(position + 2, "(")
            position += 3
            outputs, inputs = [], []
            if master not in liberty or liberty[master]["area"] is None:
                fail(f"{path}: cell {name} of master {master}, which the liberty files do not give")
            pins = liberty[master]["pins"]
            while tokens[position] == ".":
                pin = tokens[position + 1]
                expect(position + 2, "(")
                bits, position = expression(position + 3)
                expect(position, ")")
                position += 1
                if tokens[position] == ",":
                    position += 1
                direction = pins.get(re.sub(r"\[.*", "", pin))
                if direction is None:
                    fail(f"{path}: pin {pin} of {master} not in the liberty files")
                target = outputs if direction == "output" else inputs
                target.extend(bit for bit in bits if bit is not None)
            expect(position, ")")
            expect(position + 1, ";")
            position += 2
            netlist.add_cell(name, master, liberty[master]["area"], outputs, inputs,
                             "BLOCK" if master.startswith("RM_") else "CORE")
    for name, direction in directions.items():
        width = widths[name]
        if width is None:
            netlist.ports[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                netlist.ports[f"{name}[{bit}]"] = direction
    canonical = {}
    for cell in netlist.cells.values():
        for key in ("outputs", "inputs"):
            cell[key] = [aliases.find(bit) for bit in cell[key]]
    for bit in list(aliases.parent):
        canonical.setdefault(aliases.find(bit), []).append(bit)
    netlist.ports = {port: (direction, aliases.find(port)) for port, direction in netlist.ports.items()}
    netlist.names = canonical
    return netlist


# a table of the placed database, as odb_cells.tcl writes it
def read_cells(path):
    netlist = Netlist()
    netlist.names = {}
    netlist.fill = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                direction = "input" if fields[2] == "INPUT" else "output"
                netlist.ports[plain(fields[1])] = (direction, plain(fields[3]))
            elif fields[0] == "cell":
                outputs, inputs = [], []
                for pin in fields[5:]:
                    pin_name, direction, net = pin.split(":", 2)
                    (outputs if direction == "OUTPUT" else inputs).append(plain(net))
                netlist.add_cell(plain(fields[1]), fields[2], float(fields[4]), outputs, inputs, fields[3])
            elif fields[0] == "fill":
                netlist.fill = (int(fields[1]), float(fields[2]))
            else:
                fail(f"{path}: unread line {line.strip()}")
    if netlist.fill is None or not netlist.cells:
        fail(f"{path} is incomplete")
    return netlist


def own_cells(netlist):
    # macros and hardened blocks are counted apart, fill is not in the table
    return [name for name, cell in netlist.cells.items() if cell["kind"] in ("CORE", "CORE_ANTENNACELL")]


def attribute(netlist, units, resolved, scopes, known=None):
    unit_of = {}
    rule_of = {}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        for net in cell["outputs"]:
            drivers[net].append(name)
        for net in cell["inputs"]:
            loads[net].append(name)
    # an output port goes with the logic behind it, an input port with the level's own scope
    port_unit = {}
    input_nets = set()
    for port, (direction, net) in netlist.ports.items():
        if direction == "output":
            port_unit[net] = units.unit(resolved.get(port, ""))
        else:
            input_nets.add(net)

    def net_names(net):
        return netlist.names.get(net, [net])

    for name, cell in netlist.cells.items():
        if cell["master"] in HARDENED:
            continue
        if known is not None and name in known:
            unit_of[name], rule_of[name] = known[name], "synthesis"
            continue
        for net in cell["outputs"]:
            for alias in net_names(net):
                if alias in resolved:
                    unit_of[name], rule_of[name] = units.unit(resolved[alias]), "net"
                    break
            if name in unit_of:
                break
        if name in unit_of:
            continue
        for net in cell["outputs"]:
            for alias in net_names(net):
                scope = enclosing_scope(alias, scopes)
                if scope is not None:
                    unit_of[name], rule_of[name] = units.unit(scope), "net scope"
                    break
            if name in unit_of:
                break
        if name in unit_of:
            continue
        scope = enclosing_scope(name, scopes)
        if scope is not None or name in scopes:
            unit_of[name], rule_of[name] = units.unit(scope if name not in scopes else name), "instance"

    # the rest go with the cells they drive, then with the cells that drive them
    def spread(rule, neighbours):
        frontier = True
        while frontier:
            frontier = {}
            for name, cell in netlist.cells.items():
                if name in unit_of or cell["master"] in HARDENED:
                    continue
                votes = collections.Counter()
                for other, port in neighbours(cell):
                    if port is not None:
                        votes[port] += 1
                    elif other in unit_of:
                        votes[unit_of[other]] += 1
                if votes:
                    frontier[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            for name, unit in frontier.items():
                unit_of[name], rule_of[name] = unit, rule

    def sinks(cell):
        # a diode has no output and goes with the inputs that it protects
        if not cell["outputs"]:
            for net in cell["inputs"]:
                for other in loads[net]:
                    yield other, None
        for net in cell["outputs"]:
            if net in port_unit:
                yield None, port_unit[net]
            for other in loads[net]:
                yield other, None

    def sources(cell):
        for net in cell["inputs"]:
            if net in input_nets:
                yield None, units.unit("")
            for other in drivers[net]:
                yield other, None

    spread("loads", sinks)
    spread("drivers", sources)
    return unit_of, rule_of


def category(name, master, synthesized):
    if "antenna" in master:
        return "antenna"
    if not synthesized:
        for label, pattern in ADDED:
            if pattern.search(name):
                return label
        if "tie" in master:
            return "tie"
        return "other added"
    if re.search(r"dfrbp|dlh|dll", master):
        return "flop"
    if re.search(r"xor|xnor", master):
        return "xor"
    if re.search(r"_(buf|inv)_", master):
        return "buffer"
    return "logic"


def tally(netlist, unit_of, synthesized):
    table = collections.defaultdict(lambda: collections.Counter())
    area = collections.Counter()
    unknown = []
    for name in own_cells(netlist):
        cell = netlist.cells[name]
        unit = unit_of[name]
        kind = category(name, cell["master"], synthesized is None or name in synthesized)
        if kind == "other added":
            unknown.append(name)
        table[unit]["cells"] += 1
        table[unit][kind] += 1
        if "sdfrbp" in cell["master"]:
            table[unit]["scan flop"] += 1
        area[unit] += cell["area"]
    if unknown:
        fail(f"{len(unknown)} added cells of no known kind, for example {unknown[:3]}")
    return table, area


def number(value):
    return f"{value:,.0f}"


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for field in row[1:]:
            lines.append(f"     - {field}".rstrip())
    return "\n".join(lines)


def block_table(paths, lanes):
    totals = {}
    for path in paths:
        with open(path) as handle:
            entry = json.load(handle)
        totals[entry["level"]] = entry
    if set(totals) != {"fdec", "fdec_lane"}:
        fail(f"--block needs the totals of fdec and fdec_lane, got {sorted(totals)}")
    header = ["Part", "Estimate", "First synthesis", "Final synthesis", "Placed"]
    rows = [["lane", number(ESTIMATE["fdec_lane"])] + [number(totals["fdec_lane"][stage]) for stage in STAGES],
            ["top's own logic", number(ESTIMATE["fdec"])] + [number(totals["fdec"][stage]) for stage in STAGES],
            [f"block, {WORDS.get(lanes, lanes)} lanes and the top", number(lanes * ESTIMATE["fdec_lane"] + ESTIMATE["fdec"])]
            + [number(lanes * totals["fdec_lane"][stage] + totals["fdec"][stage]) for stage in STAGES]]
    print(list_table(header, rows, [36, 16, 16, 16, 16]))


def main():
    parser = argparse.ArgumentParser(description="cells and area of a level by unit, as reStructuredText")
    parser.add_argument("--block", nargs=2, metavar=("TOP", "LANE"),
                        help="only the table of the whole block, from the totals of each level")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--level", choices=sorted(UNITS))
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--first", nargs=2, metavar=("NETLIST", "HIERARCHY"),
                        help="netlist of the first synthesis and the hierarchy of its RTL")
    parser.add_argument("--final", nargs=2, metavar=("NETLIST", "HIERARCHY"),
                        help="netlist of the final synthesis and the hierarchy of its RTL")
    parser.add_argument("--placed", help="cell table of the placed database (odb_cells.tcl)")
    parser.add_argument("--totals", help="file for the level's totals, for --block")
    parser.add_argument("--composition", action="store_true", help="also print what each unit is made of")
    parser.add_argument("--rules", help="file for how many cells each rule placed")
    arguments = parser.parse_args()
    if arguments.block:
        block_table(arguments.block, arguments.lanes)
        return
    if not all((arguments.level, arguments.liberty, arguments.first, arguments.final, arguments.placed)):
        parser.error("--level, --liberty, --first, --final and --placed are needed without --block")

    liberty = read_liberty(arguments.liberty)
    units = UnitMap(arguments.level)
    results = {}
    netlists = {}
    final_units = None
    for stage in STAGES:
        if stage == "placed":
            netlist = read_cells(arguments.placed)
            resolved, scopes = read_hierarchy(arguments.final[1], arguments.level)
            synthesized = set(netlists["final"].cells)
            unit_of, rule_of = attribute(netlist, units, resolved, scopes, known=final_units)
        else:
            path, hierarchy = getattr(arguments, stage)
            netlist = read_verilog(path, liberty)
            resolved, scopes = read_hierarchy(hierarchy, arguments.level)
            synthesized = None
            unit_of, rule_of = attribute(netlist, units, resolved, scopes)
            if stage == "final":
                final_units = unit_of
        missing = [name for name in own_cells(netlist) if name not in unit_of]
        if missing:
            fail(f"{stage}: {len(missing)} cells without a unit, for example {missing[:3]}")

        # flops carry the RTL's names, so a hierarchy that places few of them is not this netlist's
        flops = [name for name in own_cells(netlist) if re.search(r"dfrbp", netlist.cells[name]["master"])]
        unnamed = [name for name in flops if rule_of[name] in ("loads", "drivers")]
        if not flops or len(unnamed) > 0.01 * len(flops):
            fail(f"{stage}: {len(unnamed)} of {len(flops)} flops found no unit by name")
        netlists[stage] = netlist
        table, area = tally(netlist, unit_of, synthesized)
        rules = collections.Counter(rule_of[name] for name in own_cells(netlist))
        results[stage] = (table, area, rules)

    header = ["Unit"]
    for label in ("First synthesis", "Final synthesis", "Placed"):
        header += [f"{label}, cells", "um\\ :sup:`2`"]
    rows = []
    for unit in units.units:
        row = [unit]
        for stage in STAGES:
            table, area, rules = results[stage]
            row += [number(table[unit]["cells"]), number(area[unit])]
        rows.append(row)
    total = ["all"]
    for stage in STAGES:
        table, area, rules = results[stage]
        total += [number(sum(entry["cells"] for entry in table.values())), number(sum(area.values()))]
    rows.append(total)
    print(list_table(header, rows, [28] + [12, 12] * 3))

    if arguments.totals:
        totals = {"level": arguments.level}
        for stage in STAGES:
            table, area, rules = results[stage]
            totals[stage] = sum(entry["cells"] for entry in table.values())
        with open(arguments.totals, "w") as handle:
            json.dump(totals, handle)

    if arguments.composition:
        header = ["Unit", "Flops, first", "Flops, final", "XOR and XNOR, final", "Buffers and inverters, first",
                  "Buffers and inverters, final", "Tree cells placed", "Hold cells placed",
                  "Repair, tie and diode cells placed"]
        rows = []
        for unit in units.units + ["all"]:
            sums = {}
            for stage in STAGES:
                table = results[stage][0]
                chosen = list(table) if unit == "all" else [unit]
                sums[stage] = sum((table[name] for name in chosen), collections.Counter())
            placed = sums["placed"]
            rows.append([unit, number(sums["first"]["flop"]), number(sums["final"]["flop"]),
                         number(sums["final"]["xor"]), number(sums["first"]["buffer"]),
                         number(sums["final"]["buffer"]), number(placed["tree"]), number(placed["hold"]),
                         number(placed["repair"] + placed["tie"] + placed["scan"] + placed["antenna"])])
        print()
        print(list_table(header, rows, [28] + [9] * 8))

    if arguments.rules:
        with open(arguments.rules, "w") as handle:
            for stage in STAGES:
                table, area, rules = results[stage]
                handle.write(f"{stage}: " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) + "\n")
            fill = netlists["placed"].fill
            handle.write(f"placed: fill left out, {fill[0]} cells, {number(fill[1])} um2\n")

if __name__ == "__main__":
    main()
