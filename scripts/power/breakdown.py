#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

KINDS = ["flop clock pins", "flop data", "hold mux", "clock tree", "SRAM", "combinational", "lanes"]
TOLERANCE = 0.005
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_ROWS = 60


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{what}: {error}")


# sign-off figures

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path, "report"))
    except ValueError as error:
        fail(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{path} holds no power check")
    if check.get("status") != "pass":
        fail(f"{path}: the power check is {check.get('status')}, not pass")
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{path} has no figure power_mw")
    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    return report, figures, total[0] if total else ""


def read_instances(path):
    rows = {}
    lines = read_text(path, "instance table").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number}: {len(fields)} fields, expected {len(HEADER)}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: a power field is not a number")
        parts = internal + switching + leakage
        if abs(parts - total) > 1e-6 * max(abs(internal), abs(switching), abs(leakage)) + 1e-18:
            fail(f"{path} line {number}: total {total:g} W is not the sum of its parts {parts:g} W")
        if fields[0] in rows:
            fail(f"{path} line {number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_config(config, root):
    values = {}
    blocks = {}
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"configuration {path}: {error}")
        for name, value in data.get("power", {}).get("macro_mw", {}).items():
            values[name] = float(value)
        for macro in data.get("macro", []):
            if "lib" in macro or "report" in macro:
                blocks[macro["name"]] = macro.get("report")
        include = data.get("include", [])
        for item in [include] if isinstance(include, str) else include:
            pending.append(os.path.join(root, item))
    return values, blocks


# A hardened block counts at its macro_mw, else at the power of its own run: the report that its [[macro]]
# names, else the one beside this level's sign-off folder.

def block_figures(config, root, signoff):
    if not config:
        return {}
    values, blocks = read_config(config, root)
    figures = {name: (value, f"macro_mw in {config}") for name, value in values.items()}
    for name, report in blocks.items():
        if name in figures:
            continue
        path = os.path.join(root, report) if report else os.path.join(os.path.dirname(os.path.abspath(signoff)), name)
        if os.path.isdir(path):
            path = os.path.join(path, "report.json")
        try:
            data = json.loads(read_text(path, f"report of {name}"))
        except ValueError as error:
            fail(f"{path}: {error}")
        value = data.get("figures", {}).get("power_mw")
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure power_mw for {name}")
        figures[name] = (float(value), f"power_mw of its own run, {os.path.abspath(path)}")
    return figures


# the sign-off's own power script names its inputs

def read_power_script(folder):
    folder = os.path.abspath(folder)
    path = os.path.join(folder, "power", "power.tcl")
    text = read_text(path, "sign-off power script")
    values = {}
    for key in ("here", "odb", "spef", "annotate"):
        match = re.search(rf'^set ::so::{key} "([^"]*)"', text, re.M)
        if not match:
            fail(f"{path}: no ::so::{key}")
        values[key] = match.group(1)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path}: no ::so::libs")
    values["libs"] = re.findall(r'"([^"]*)"', match.group(1))

    # The folder may have been moved since the run, so paths under its old place are taken from here.
    old = os.path.dirname(values["here"].rstrip("/"))

    def moved(value):
        return os.path.join(folder, value[len(old) + 1:]) if value.startswith(old + "/") else value

    inputs = {key: moved(values[key]) for key in ("odb", "spef", "annotate")}
    inputs["libs"] = [moved(lib) for lib in values["libs"]]
    inputs["ports"] = os.path.join(folder, "power", "ports.sdc")
    for key in ("odb", "annotate", "ports"):
        if not os.path.isfile(inputs[key]):
            fail(f"{path}: its {key} {inputs[key]} is missing")
    if inputs["spef"] and not os.path.isfile(inputs["spef"]):
        fail(f"{path}: its parasitics {inputs['spef']} are missing")
    for lib in inputs["libs"]:
        if not os.path.isfile(lib):
            fail(f"{path}: its Liberty {lib} is missing")
    return inputs


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: not an activity line")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number}: activity is not a number")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Liberty

class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.state_clock = set()
        self.sequential = None
        self.gate = False
        self.gate_clock = None
        self.memory = False
        self.macro = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def follower(self):
        # buffer or inverter: one input, output is that input or its complement
        ins = self.inputs()
        outs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if len(ins) != 1 or len(outs) != 1:
            return None
        function = self.functions.get(outs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        if function == ins[0]:
            return "buffer"
        if function in ("!" + ins[0], ins[0] + "'"):
            return "inverter"
        return None


LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;', re.S)
EDGE_TIMING = re.compile(r"rising_edge|falling_edge|setup_|hold_|recovery_|removal_")


def read_liberty(path, cells):
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    stack = []
    cell = None
    pin_names = []
    timing = {}
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, key, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = Cell(name, path)
                cells[name] = cell
            elif cell is not None and group in ("pin", "bus", "bundle") and len(stack) <= 4:
                pin_names.append(name)
            elif cell is not None and group in ("ff", "latch"):
                cell.sequential = group
            elif cell is not None and group == "memory":
                cell.memory = True
            elif group == "timing":
                timing = {}
            continue
        if close:
            if not stack:
                fail(f"{path}: unbalanced braces")
            group = stack.pop()
            if group in ("pin", "bus", "bundle") and cell is not None and pin_names:
                pin_names.pop()
            elif group == "timing" and cell is not None and pin_names:
                if EDGE_TIMING.match(timing.get("timing_type", "")) and timing.get("related_pin"):
                    cell.clock_pins.update(timing["related_pin"].split())
            elif group == "cell":
                cell = None
            continue
        if cell is None:
            continue
        value = value.strip().strip('"')
        current = stack[-1] if stack else None
        if current == "timing":
            timing[key] = value
        elif current in ("pin", "bus", "bundle") and pin_names:
            pin = pin_names[-1]
            if key == "direction":
                for name in [pin] + ([pin.split("[")[0]] if "[" in pin else []):
                    cell.pins[name] = value
            elif key == "function":
                cell.functions[pin] = value
            elif key == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif key == "clock_gate_clock_pin" and value == "true":
                cell.gate_clock = pin
        elif current in ("ff", "latch") and key in ("clocked_on", "enable"):
            cell.state_clock.update(re.findall(r"[A-Za-z_]\w*", value))
        elif current == "cell":
            if key == "clock_gating_integrated_cell":
                cell.gate = True
            elif key == "is_macro_cell" and value == "true":
                cell.macro = True
    if stack:
        fail(f"{path}: unbalanced braces")


# structural Verilog netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def read_netlist(path):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, name, constant, number, other in NETLIST_TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("key" if name in DECLARATIONS or name in ("module", "endmodule", "assign") else "id", name))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("p", other))
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{path}: unexpected {token[1] or 'end of file'} after {' '.join(t[1] for t in tokens[max(0, position - 6):position])}")
        position += 1
        return token[1]

    def bits(name):
        width = netlist.widths.get(name)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression():
        token = peek()
        if token == ("p", "{"):
            take()
            result = []
            while True:
                if peek()[0] == "num" and tokens[position + 1] == ("p", "{"):
                    count = int(take())
                    take("p", "{")
                    inner = expression()
                    take("p", "}")
                    result.extend(inner * count)
                else:
                    result.extend(expression())
                if peek() == ("p", ","):
                    take()
                    continue
                take("p", "}")
                return result
        if token[0] == "const":
            take()
            match = re.match(r"(\d+)'", token[1])
            return [None] * int(match.group(1))
        if token[0] == "num":
            take()
            return [None]
        name = take("id")
        if peek() == ("p", "["):
            take()
            first = int(take("num"))
            if peek() == ("p", ":"):
                take()
                second = int(take("num"))
                take("p", "]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            take("p", "]")
            return [f"{name}[{first}]"]
        return bits(name)

    while peek()[0] != "end" and peek() != ("key", "module"):
        position += 1
    take("key", "module")
    netlist.top = take("id")
    while peek() != ("p", ";"):
        take()
    take("p", ";")
    while peek() != ("key", "endmodule"):
        kind, word = peek()
        if kind == "end":
            fail(f"{path}: no endmodule")
        if kind == "key" and word in DECLARATIONS:
            take()
            width = None
            if peek() == ("p", "["):
                take()
                msb = int(take("num"))
                take("p", ":")
                lsb = int(take("num"))
                take("p", "]")
                width = (msb, lsb)
            while True:
                name = take("id")
                if width:
                    netlist.widths[name] = width
                if word in ("input", "output", "inout"):
                    for bit in bits(name):
                        netlist.ports[bit] = word
                if peek() == ("p", ","):
                    take()
                    continue
                take("p", ";")
                break
            continue
        if kind == "key" and word == "assign":
            take()
            left = expression()
            take("p", "=")
            right = expression()
            take("p", ";")
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target and source:
                    netlist.aliases[target] = source
            continue
        cell = take("id")
        if peek() == ("p", "#"):
            take()
            depth = 0
            while True:
                value = take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = take("id")
        take("p", "(")
        connections = []
        while peek() != ("p", ")"):
            take("p", ".")
            pin = take("id")
            take("p", "(")
            nets = [] if peek() == ("p", ")") else expression()
            take("p", ")")
            connections.append((pin, nets))
            if peek() == ("p", ","):
                take()
        take("p", ")")
        take("p", ";")
        if name in netlist.instances:
            fail(f"{path}: instance {name} declared twice")
        netlist.instances[name] = (cell, connections)
    return netlist


class Graph:
    def __init__(self, netlist, cells):
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.pin_nets = {}

        def canonical(net):
            seen = 0
            while net in netlist.aliases and seen < 100:
                net = netlist.aliases[net]
                seen += 1
            return net

        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[canonical(port)] = (None, port)
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if connections:
                    fail(f"no Liberty cell {cell_name} for instance {name}")
                continue
            self.cells[name] = cell
            ins = []
            outs = []
            for pin, nets in connections:
                direction = cell.pins.get(pin)
                if direction is None:
                    fail(f"instance {name}: cell {cell_name} has no pin {pin} in Liberty")
                nets = [canonical(net) for net in nets if net]
                self.pin_nets[(name, pin)] = nets
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                        outs.append(net)
                    else:
                        self.loads[net].append((name, pin))
                        ins.append((pin, net))
            self.inputs[name] = ins
            self.outputs[name] = outs

    def net(self, name, pin):
        nets = self.pin_nets.get((name, pin), [])
        return nets[0] if nets else None


# clock tree: every cell on a path from a clock pin back to its source

def clock_tree(graph):
    members = set()
    roots = {}
    gated = {}

    def walk(net):
        if net in roots:
            return roots[net], gated[net]
        roots[net], gated[net] = "?", False
        driver = graph.drivers.get(net)
        if driver is None:
            root, gate = "undriven", False
        elif driver[0] is None:
            root, gate = driver[1], False
        else:
            name = driver[0]
            cell = graph.cells[name]
            if cell.follower() and graph.inputs[name]:
                members.add(name)
                root, gate = walk(graph.inputs[name][0][1])
            elif cell.gate and cell.gate_clock:
                members.add(name)
                root, _ = walk(graph.net(name, cell.gate_clock))
                gate = True
            elif "mux" in cell.name and not cell.sequential:
                # clock mux: the functional clock sits on A0, the root of the domain is taken from it
                members.add(name)
                data = [(pin, source) for pin, source in graph.inputs[name] if not pin.startswith("S")]
                results = [walk(source) for pin, source in sorted(data)]
                root, gate = results[0] if results else ("?", False)
            else:
                root, gate = name, False
        roots[net], gated[net] = root, gate
        return root, gate

    sinks = {}
    for name, cell in graph.cells.items():
        for pin in (cell.state_clock if cell.sequential else cell.clock_pins):
            net = graph.net(name, pin)
            if net:
                sinks[(name, pin)] = walk(net)
    return members, sinks


# hold multiplexers: cells at most two logic levels before D that take the register's own Q

def hold_muxes(graph, flops):
    def through_buffers(net, limit=6):
        for _ in range(limit):
            driver = graph.drivers.get(net)
            if driver is None or driver[0] is None:
                return None
            cell = graph.cells[driver[0]]
            if cell.follower() == "buffer":
                net = graph.inputs[driver[0]][0][1]
                continue
            return driver[0]
        return None

    owner = {}
    depth = collections.Counter()
    for flop, clock_pins in flops.items():
        cell = graph.cells[flop]
        outputs = set(graph.outputs[flop])
        frontier = list(outputs)
        for _ in range(6):
            following = []
            for net in frontier:
                for load, pin in graph.loads.get(net, []):
                    if graph.cells[load].follower() == "buffer":
                        following.extend(graph.outputs[load])
            outputs.update(following)
            frontier = following
        data_pins = [pin for pin in cell.inputs() if pin == "D"] or \
            [pin for pin in cell.inputs() if pin not in clock_pins and pin.startswith("D")]
        for pin in data_pins:
            first = through_buffers(graph.net(flop, pin) or "")
            if first is None or graph.cells[first].sequential or graph.cells[first].macro or graph.cells[first].memory:
                continue
            found = []
            if any(net in outputs for _, net in graph.inputs[first]):
                found = [first]
                depth[1] += 1
            else:
                for _, net in graph.inputs[first]:
                    second = through_buffers(net)
                    if second is None or second == first or graph.cells[second].sequential:
                        continue
                    if any(source in outputs for _, source in graph.inputs[second]):
                        found = [first, second]
                        depth[2] += 1
                        break
            for name in found:
                owner.setdefault(name, flop)
    return owner, depth


# Attribution of cells without a hierarchical name. Each takes the units of the registers, memories and named
# cells that its output reaches first through other unnamed cells; every load of a net passes on an equal share,
# and the cell's power is split between the units by those shares (or, with --attribution majority, goes
# whole to the largest). A cell whose output reaches none of them is split the same way by the units that
# drive its inputs. One with neither goes to the top level. Ports, lanes and unconnected outputs pass on nothing.

def attribute(graph, own_unit, top):
    def loads_of(name):
        found = []
        for net in graph.outputs.get(name, []):
            for load, _ in graph.loads.get(net, []):
                if load != name and load not in found:
                    found.append(load)
        return found

    forward = {}
    state = {}
    for start in graph.cells:
        if start in own_unit or start in state or not graph.outputs.get(start):
            continue
        state[start] = "open"
        stack = [(start, iter(loads_of(start)))]
        while stack:
            node, pending = stack[-1]
            deeper = False
            for child in pending:
                if child not in own_unit and child not in state:
                    state[child] = "open"
                    stack.append((child, iter(loads_of(child))))
                    deeper = True
                    break
            if deeper:
                continue
            stack.pop()
            shares = collections.Counter()
            for child in loads_of(node):
                if child in own_unit:
                    if own_unit[child]:
                        shares[own_unit[child]] += 1.0
                elif state.get(child) == "done":
                    for unit, share in forward[child].items():
                        shares[unit] += share
            total = sum(shares.values())
            forward[node] = {unit: share / total for unit, share in shares.items()} if total else {}
            state[node] = "done"

    result = {}
    for name in graph.cells:
        if name in own_unit:
            continue
        if forward.get(name):
            result[name] = forward[name]

    backward = {}

    def final(name):
        if name in own_unit:
            unit = own_unit[name]
            return {unit: 1.0} if unit else {}
        return result.get(name) or backward.get(name, {})

    pending = [name for name in graph.cells if name not in own_unit and name not in result
               and (graph.inputs.get(name) or graph.outputs.get(name))]
    for _ in range(50):
        changed = False
        for name in pending:
            shares = collections.Counter()
            for _, net in graph.inputs.get(name, []):
                driver = graph.drivers.get(net)
                if driver and driver[0] and driver[0] != name:
                    for unit, share in final(driver[0]).items():
                        shares[unit] += share
            total = sum(shares.values())
            value = {unit: share / total for unit, share in shares.items()} if total else {}
            if value != backward.get(name, {}):
                backward[name] = value
                changed = True
        if not changed:
            break
    rules = collections.Counter()
    for name in pending:
        if backward.get(name):
            result[name] = backward[name]
            rules["by inputs"] += 1
        else:
            result[name] = {top: 1.0}
            rules["top level"] += 1
    rules["by loads"] = len(result) - rules["by inputs"] - rules["top level"]
    return result, rules


def majority(shares):
    unit = max(sorted(shares), key=lambda key: shares[key])
    return {unit: 1.0}


def unit_of(name):
    return re.sub(r"\[[^\]]*\]", "", name.split(".")[0])


def register_of(name):
    parts = name.split(".")
    last = re.sub(r"_reg$", "", re.sub(r"(\[\d+\])+", "", parts[-1]))
    last = re.sub(r"_reg$", "", last)
    path = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]
    return ".".join(path + [last])


# own OpenSTA session: the sign-off's inputs, then the flops' other pins at zero density

SESSION = """namespace eval ::so {{}}
if {{[catch {{

foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {{{odb}}}
set spef {{{spef}}}
if {{$spef ne ""}} {{
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source {{{ports}}}
source {{{annotate}}}
source flops.tcl

set scene [sta::cmd_scene]
set found [dict create]
foreach inst [sta::network_leaf_instances] {{
    set name [string map {{\\\\ {{}}}} [get_full_name $inst]]
    if {{[dict exists $flops $name]}} {{ dict set found $name $inst }}
}}
if {{[dict size $found] != [dict size $flops]}} {{
    error "[dict size $found] of [dict size $flops] flops found in the database"
}}

# as signed off
set before [dict create]
dict for {{name inst}} $found {{ dict set before $name [sta::instance_power $inst $scene] }}

# clock pins alone
# Densities go to zero and duties stay as simulated, so that the clock pin's when-conditions weigh as before.
set unannotated 0
dict for {{name inst}} $found {{
    set clocks [dict get $flops $name]
    foreach pin [get_pins -of_objects $inst] {{
        if {{[$pin is_pwr_gnd] || [$pin net] eq "NULL"}} continue
        if {{[get_property $pin lib_pin_name] in $clocks}} continue
        set key [string map {{\\\\ {{}} / .}} [get_full_name $pin]]
        if {{[info exists ::so::activity($key)]}} {{
            set duty [lindex $::so::activity($key) 1]
        }} else {{
            set duty [lindex [get_property $pin activity] 1]
            incr unannotated
        }}
        sta::set_power_pin_activity $pin 0 $duty
    }}
}}
set table [open flops.tsv w]
puts $table "instance\\tinternal_w\\tswitching_w\\tleakage_w\\ttotal_w\\tclock_internal_w\\tclock_switching_w\\tclock_leakage_w\\tclock_total_w"
dict for {{name inst}} $found {{
    puts $table [join [list $name {{*}}[dict get $before $name] {{*}}[sta::instance_power $inst $scene]] \\t]
}}
close $table
puts "UNANNOTATED $unannotated"

}} error]}} {{ puts "Error: $error"; exit 1 }}
puts "SESSION FINISHED"
"""


def tcl_word(value):
    if re.search(r"[{}\\\s]", value):
        fail(f"cannot quote {value} for Tcl")
    return "{" + value + "}"


def clock_pin_session(out, inputs, flops, openroad, timeout):
    if shutil.which(openroad) is None:
        fail(f"{openroad} is not on PATH")
    with open(os.path.join(out, "flops.tcl"), "w") as handle:
        handle.write("set flops [dict create \\\n")
        for name in sorted(flops):
            handle.write(f"    {tcl_word(name)} {{{' '.join(sorted(flops[name]))}}} \\\n")
        handle.write("]\n")
    script = SESSION.format(libs=" ".join(inputs["libs"]), odb=inputs["odb"], spef=inputs["spef"],
                            ports=inputs["ports"], annotate=inputs["annotate"])
    with open(os.path.join(out, "clock_pins.tcl"), "w") as handle:
        handle.write(script)
    table = os.path.join(out, "flops.tsv")
    if os.path.exists(table):
        os.remove(table)
    command = [openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", "clock_pins.tcl"]
    with open(os.path.join(out, "clock_pins.log"), "w") as log:
        try:
            result = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"OpenSTA session timed out after {timeout} s, see {out}/clock_pins.log")
    lines = read_text(os.path.join(out, "clock_pins.log"), "session log").strip().split("\n")
    if result.returncode != 0 or lines[-1] != "SESSION FINISHED":
        fail(f"OpenSTA session failed (exit {result.returncode}): {lines[-1]}, see {out}/clock_pins.log")
    unannotated = [line.split()[1] for line in lines if line.startswith("UNANNOTATED ")]
    if len(unannotated) != 1:
        fail(f"OpenSTA session printed no count of unannotated pins, see {out}/clock_pins.log")
    rows = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if len(header) != 9:
            fail(f"{table}: unexpected header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                fail(f"{table} line {number}: {len(fields)} fields")
            try:
                rows[fields[0]] = [float(value) for value in fields[1:]]
            except ValueError:
                fail(f"{table} line {number}: a power field is not a number")
    if set(rows) != set(flops):
        fail(f"{table}: {len(rows)} flops, expected {len(flops)}")
    return rows, int(unannotated[0])


# tables

def text_table(header, rows, aligns):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if align == "l" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def milliwatts(value, places=2):
    return f"{value:.{places}f}"


def main():
    parser = argparse.ArgumentParser(description="power of a level by unit and kind, from its sign-off run")
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--config", help="sign-off configuration, for the power of hardened blocks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", help="label of the level in the tables")
    parser.add_argument("--root", default=".", help="project root, for the configuration's includes")
    parser.add_argument("--attribution", choices=["share", "majority"], default="share")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()

    report, figures, total_text = read_report(args.signoff)
    signed_off = float(figures["power_mw"])
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    blocks = block_figures(args.config, args.root, args.signoff)
    macro_mw = {name: value for name, (value, _) in blocks.items()}

    # the instance rows and the macro figures must make the signed-off total before anything is split
    macro_cells = collections.Counter(cell for cell, *_ in rows.values() if cell in macro_mw)
    listed = sum(row[4] for row in rows.values()) * 1e3 + sum(macro_mw[cell] * count for cell, count in macro_cells.items())
    if abs(listed - signed_off) > TOLERANCE * signed_off:
        fail(f"instances and macro figures add up to {listed:.6g} mW, the sign-off's power_mw is {signed_off:.6g} mW "
             f"({(listed - signed_off) / signed_off:+.2%}, allowed {TOLERANCE:.1%})")

    netlist = read_netlist(args.netlist)
    name = args.name or report.get("name") or netlist.top
    inputs = read_power_script(args.signoff)
    cells = {}
    for lib in inputs["libs"]:
        read_liberty(lib, cells)
    activity = read_activity(inputs["annotate"])
    graph = Graph(netlist, cells)

    missing = [instance for instance in rows if instance not in netlist.instances]
    if missing:
        fail(f"{len(missing)} instances of instances.tsv are not in {args.netlist}, e.g. {missing[0]}")
    unlisted = [instance for instance, cell in graph.cells.items() if instance not in rows and cell.pins]
    if unlisted:
        fail(f"{len(unlisted)} instances of {args.netlist} are not in instances.tsv, e.g. {unlisted[0]}")
    for instance, cell in graph.cells.items():
        if cell.macro and not cell.memory and cell.name not in macro_mw and rows[instance][4] == 0:
            fail(f"{instance} is a hardened {cell.name} with no power of its own, and the configuration gives none")

    # kinds
    flops = {instance: cell.state_clock for instance, cell in graph.cells.items() if cell.sequential}
    members, sinks = clock_tree(graph)
    owner, depth = hold_muxes(graph, flops)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    session_started = time.time()
    session, unannotated = clock_pin_session(out, inputs, flops, args.openroad, args.timeout)
    session_seconds = time.time() - session_started

    flop_listed = sum(rows[flop][4] for flop in flops)
    flop_session = sum(values[3] for values in session.values())
    worst = max((abs(values[3] - rows[flop][4]) for flop, values in session.items()), default=0.0)
    if abs(flop_session - flop_listed) > TOLERANCE * flop_listed:
        fail(f"own session gives the flops {flop_session * 1e3:.3f} mW, the sign-off {flop_listed * 1e3:.3f} mW")

    top = netlist.top
    own_unit = {}
    for instance, cell in graph.cells.items():
        if cell.macro and not cell.memory and cell.name in macro_mw:
            own_unit[instance] = None
        elif "." in instance:
            own_unit[instance] = unit_of(instance)
        elif cell.sequential:
            own_unit[instance] = top
    for cell_name, flop in owner.items():
        if cell_name not in own_unit:
            own_unit[cell_name] = own_unit[flop]
    shares, rules = attribute(graph, own_unit, top)
    if args.attribution == "majority":
        shares = {instance: majority(value) for instance, value in shares.items()}

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    flop_count = collections.Counter()
    for instance, (cell_name, internal, switching, leakage, total) in rows.items():
        cell = graph.cells.get(instance)
        power = total * 1e3
        if cell is None:
            if power:
                fail(f"{instance} draws {power:g} mW but has no cell in the netlist")
            continue
        if cell.name in macro_mw:
            power += macro_mw[cell.name]
        if cell.macro and not cell.memory and cell.name in macro_mw:
            table["lanes"]["lanes"] += power
            continue
        unit_shares = {own_unit[instance]: 1.0} if own_unit.get(instance) else shares.get(instance, {top: 1.0})
        if cell.sequential:
            clock = session[instance][4] * 1e3
            parts = {"flop clock pins": clock, "flop data": power - clock}
            flop_count[own_unit[instance]] += 1
        elif cell.memory or cell.macro:
            parts = {"SRAM": power}
        elif instance in members:
            parts = {"clock tree": power}
        elif instance in owner:
            parts = {"hold mux": power}
        else:
            parts = {"combinational": power}
        for unit, share in unit_shares.items():
            for kind, value in parts.items():
                table[unit][kind] += value * share

    total = sum(sum(kinds.values()) for kinds in table.values())
    agreement = (total - signed_off) / signed_off
    if abs(agreement) > TOLERANCE:
        fail(f"table total {total:.3f} mW against the sign-off's power_mw {signed_off:.3f} mW ({agreement:+.2%})")

    # registers
    clock_port = collections.Counter(sinks[(flop, pin)][0] for flop, pins in flops.items() for pin in pins
                                     if (flop, pin) in sinks)
    main_clock = clock_port.most_common(1)[0][0] if clock_port else None
    if main_clock not in activity:
        fail(f"no activity for the clock port {main_clock}")
    clock_density = activity[main_clock][0]
    if clock_density <= 0:
        fail(f"clock port {main_clock} does not toggle in the workload")
    hold_power = collections.Counter()
    for cell_name, flop in owner.items():
        if cell_name not in members:
            hold_power[flop] += rows[cell_name][4] * 1e3
    registers = {}
    for flop, pins in flops.items():
        key = register_of(flop)
        entry = registers.setdefault(key, {"unit": own_unit[flop], "clock": set(), "gated": set(), "flops": 0,
                                           "power": 0.0, "clock_pin": 0.0, "hold": 0.0, "q": 0.0, "rate": 0.0})
        entry["flops"] += 1
        entry["power"] += rows[flop][4] * 1e3
        entry["clock_pin"] += session[flop][4] * 1e3
        entry["hold"] += hold_power[flop]
        outputs = [pin for pin, direction in graph.cells[flop].pins.items() if direction == "output"]
        toggles = [activity.get(f"{flop}.{pin}") for pin in outputs]
        if not toggles or any(value is None for value in toggles):
            fail(f"no activity for the outputs of {flop}")
        entry["q"] += toggles[0][0] / (clock_density / 2)
        for pin in pins:
            toggle = activity.get(f"{flop}.{pin}")
            if toggle is None:
                fail(f"no activity for {flop}.{pin}")
            entry["rate"] += toggle[0] / clock_density
            root, gate = sinks.get((flop, pin), ("?", False))
            entry["clock"].add(root if root in netlist.ports else "other")
            entry["gated"].add("yes" if gate else "no")
    ordered = sorted(registers.items(), key=lambda item: -item[1]["power"])

    # outputs
    units = sorted(table, key=lambda unit: (unit == "lanes", -sum(table[unit].values())))
    kind_columns = [kind for kind in KINDS if kind != "lanes" or "lanes" in table]
    with open(os.path.join(out, "units.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "flops"] + [f"{kind.replace(' ', '_')}_mw" for kind in kind_columns] + ["total_mw"])
        for unit in units:
            writer.writerow([unit, flop_count[unit]] + [f"{table[unit][kind]:.6f}" for kind in kind_columns]
                            + [f"{sum(table[unit].values()):.6f}"])
        writer.writerow(["total", sum(flop_count.values())]
                        + [f"{sum(table[unit][kind] for unit in units):.6f}" for kind in kind_columns] + [f"{total:.6f}"])
    with open(os.path.join(out, "registers.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["register", "unit", "clock", "gated", "flops", "power_mw", "clock_pin_mw", "data_mw",
                         "hold_mux_mw", "q_toggles_per_cycle", "clock_rate"])
        for key, entry in ordered:
            writer.writerow([key, entry["unit"], "/".join(sorted(entry["clock"])), "/".join(sorted(entry["gated"])),
                             entry["flops"], f"{entry['power']:.6f}", f"{entry['clock_pin']:.6f}",
                             f"{entry['power'] - entry['clock_pin']:.6f}", f"{entry['hold']:.6f}",
                             f"{entry['q'] / entry['flops']:.5f}", f"{entry['rate'] / entry['flops']:.4f}"])

    unit_rows = []
    for unit in units:
        label = unit
        if unit == "lanes":
            counts = ", ".join(f"{count} x {macro_mw[cell]:.2f} mW" for cell, count in sorted(macro_cells.items()))
            label = f"lanes ({counts})"
        unit_rows.append([label, flop_count[unit] or ""] + [milliwatts(table[unit][kind]) if table[unit][kind] else ""
                                                            for kind in kind_columns]
                         + [milliwatts(sum(table[unit].values()))])
    unit_rows.append(["total", sum(flop_count.values())]
                     + [milliwatts(sum(table[unit][kind] for unit in units)) for kind in kind_columns]
                     + [milliwatts(total)])
    unit_text = text_table(["unit", "flops"] + kind_columns + ["total"], unit_rows, "lr" + "r" * len(kind_columns) + "r")

    register_rows = []
    for key, entry in ordered[:REPORT_ROWS]:
        register_rows.append([key, "/".join(sorted(entry["clock"])), "/".join(sorted(entry["gated"])), entry["flops"],
                              milliwatts(entry["power"], 3), milliwatts(entry["clock_pin"], 3),
                              milliwatts(entry["power"] - entry["clock_pin"], 3), milliwatts(entry["hold"], 3),
                              f"{entry['q'] / entry['flops']:.4f}", f"{entry['rate'] / entry['flops']:.3f}"])
    register_text = text_table(["register", "clock", "gated", "flops", "mW", "clock pin", "data", "hold mux",
                                "Q toggles/cycle", "clock rate"], register_rows, "lllrrrrrrr")

    kind_total = {kind: sum(table[unit][kind] for unit in units) for kind in kind_columns}
    compare = [
        ["flops (clock pins and data)", milliwatts(kind_total["flop clock pins"] + kind_total["flop data"]),
         "sequential_power_mw", milliwatts(figures.get("sequential_power_mw", float("nan")))],
        ["clock tree", milliwatts(kind_total["clock tree"]), "clock_power_mw",
         milliwatts(figures.get("clock_power_mw", float("nan")))],
        ["SRAM" + (" and lanes" if "lanes" in kind_total else ""),
         milliwatts(kind_total["SRAM"] + kind_total.get("lanes", 0.0)), "macro_power_mw",
         milliwatts(figures.get("macro_power_mw", float("nan")))],
        ["hold mux and combinational", milliwatts(kind_total["hold mux"] + kind_total["combinational"]),
         "combinational_power_mw", milliwatts(figures.get("combinational_power_mw", float("nan")))],
        ["total", milliwatts(total, 3), "power_mw", milliwatts(signed_off, 3)],
    ]
    compare_text = text_table(["this table", "mW", "sign-off figure", "mW"], compare, "lrlr")
    gated = sum(1 for flop, pins in flops.items() if any(sinks.get((flop, pin), ("", False))[1] for pin in pins))
    mux_flops = len(set(owner.values()))

    lines = [
        f"Power of {name} by unit and kind",
        "",
        f"Figures in mW from the sign-off run in {os.path.abspath(args.signoff)} ({total_text}), "
        f"its instances.tsv and activity, with the netlist {os.path.abspath(args.netlist)}.",
        f"The table adds up to {total:.3f} mW against the sign-off's power_mw {signed_off:.3f} mW "
        f"({agreement:+.3%}, allowed {TOLERANCE:.1%}).",
        "",
        unit_text,
        "",
        "Against the sign-off's own groups (which draw the lines between kinds differently):",
        "",
        compare_text,
        "",
        f"Registers by power, the {min(REPORT_ROWS, len(ordered))} largest of {len(ordered)} "
        f"(all in registers.csv). Q toggles and the clock pin's rate are per {main_clock} cycle, averaged over "
        f"the bits; a clock rate of 1.0 is a free-running {main_clock}, and flops on a slower clock show "
        f"its ratio without being gated.",
        "",
        register_text,
        "",
        "Method",
        "",
        f"Flop clock pins: an OpenSTA session of its own ({out}/clock_pins.tcl) reads the sign-off's Liberty, "
        f"database, parasitics, port loads and activity, as its power script does, and gives every flop's power "
        f"as signed off ({flop_session * 1e3:.3f} mW against {flop_listed * 1e3:.3f} mW in instances.tsv, "
        f"largest difference of one flop {worst * 1e6:.4f} uW). It then sets the density of every flop pin but "
        f"the clock to zero, keeping the simulated duty, and takes the internal power that remains as the clock "
        f"pin's share. The rest of the flop's power (Q and D internal power, the switching of the Q net, "
        f"leakage) is flop data, so a flop behind a stopped clock still draws data power where a shared bus "
        f"toggles its D. Flop pins without simulated activity, whose duty is OpenSTA's own: {unannotated}.",
        f"Clock tree: the buffers, inverters, clock gates and clock muxes on the paths back from every clock pin "
        f"to its source ({len(members)} cells), with the switching of the nets they drive. "
        f"{gated} of {len(flops)} flops sit behind a clock gate.",
        f"Hold mux: cells at most two logic levels before a flop's D (buffers between them not counted) with an "
        f"input on that flop's own Q or a buffered copy of it ({len(owner)} cells for {mux_flops} flops, "
        f"{depth[1]} at the first level, {depth[2]} at the second).",
        f"Units: the first part of an instance's hierarchical name, generate indices dropped; registers at the "
        f"top of the level go to {top}. Cells without a hierarchical name are attributed by connectivity "
        f"({args.attribution}): each takes the units of the registers, memories and named cells that its output "
        f"reaches first through other unnamed cells, every load of a net passing on an equal share, and "
        f"{'its power is split by those shares' if args.attribution == 'share' else 'goes whole to the largest'}. "
        f"A cell whose output reaches none of them is attributed the same way by the units that drive its inputs, "
        f"and one with neither goes to {top}. Hold-mux cells go to their flop's unit. Cells attributed by loads "
        f"{rules['by loads']}, by inputs {rules['by inputs']}, to the top level {rules['top level']}.",
        "Registers: flops grouped by name with bit and generate indices dropped, so the words of a generate loop "
        "form one register.",
    ]
    if "lanes" in kind_total:
        for cell, (value, source) in sorted(blocks.items()):
            lines.append(f"Lanes: each {cell} instance at {value:.4f} mW, from the {source}.")
    lines += [
        "",
        "Not covered or approximate: glitch power (the activity comes from a simulation without cell delays). "
        "The split of a cell whose loads reach several units gives every load an equal share, whatever the size "
        "of the cone behind it. The hold-mux rule also takes feedback that is no multiplexer, such as the adders "
        "of accumulators and counters within two levels of their own Q.",
        "",
        f"{len(rows)} instances, {len(flops)} flops; session {session_seconds:.0f} s, all {time.time() - started:.0f} s.",
    ]
    with open(os.path.join(out, "breakdown.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)
