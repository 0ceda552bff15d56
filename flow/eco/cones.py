#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import defaultdict

# Registers, macros, blocks and cells that the RTL instantiates keep their names through synthesis and
# layout. Every other cell is named by synthesis and is matched by function only.
GENERATED = re.compile(r"^_[0-9]+_$")
BUFFER = re.compile(r"^sg13g2_buf_[0-9]+$")
VECTORS = 16384


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0].split("pin(")[0])
                pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def direction(cell, pin):
    return cell["pins"].get(pin.split("[")[0], ("input", None))[0]


def python_function(function):
    # Liberty: ! and ' for not, & or a space for and, | or + for or, ^ for xor
    text = function.replace("+", "|").replace("*", "&")
    text = re.sub(r"([A-Za-z0-9_]+)\s*'", r"!\1", text)
    text = re.sub(r"(?<=[A-Za-z0-9_)])\s+(?=[A-Za-z0-9_(!])", "&", text.strip())
    text = re.sub(r"\b([A-Za-z][A-Za-z0-9_]*)\b", r"v['\1']", text)
    text = text.replace("!", "~")
    return compile(text, function, "eval")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[net_name(left)] = net_name(right)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections.strip(), re.S):
            if net.startswith("{"):
                bits = [bit for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        instances[name.lstrip("\\")] = {"master": master, "pins": pins}
    return ports, aliases, instances


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path, library):
        self.ports, aliases, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, inst in self.instances.items():
            cell = library.get(inst["master"])
            if cell is None:
                raise SystemExit(f"cones: no Liberty view of {inst['master']} ({name})")
            for pin, net in inst["pins"].items():
                net = self.resolve(net, aliases)
                inst["pins"][pin] = net
                kind = direction(cell, pin)
                if kind == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_ports = {}
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            elif kind == "output":
                self.output_ports[port] = self.resolve(port, aliases)
        self.aliases = aliases

    @staticmethod
    def resolve(net, aliases):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def boundary(self, name):
        inst = self.instances[name]
        return not GENERATED.match(name) or self.library[inst["master"]]["sequential"]

    def constant(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        source = self.driver.get(net)
        if source and source[0] != "port":
            master = self.instances[source[0]]["master"]
            if master.startswith("sg13g2_tie"):
                return 1 if source[1] == "L_HI" else 0
        return None

    def leaf(self, net):
        """Key of the boundary output, port or constant behind net, or None for a generated gate."""
        constant = self.constant(net)
        if constant is not None:
            return ("const", constant)
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", source[1])
        if self.boundary(source[0]):
            return ("pin", source[0], source[1])
        return None

    def endpoints(self):
        points = {}
        for name, inst in self.instances.items():
            if not self.boundary(name):
                continue
            cell = self.library[inst["master"]]
            for pin, net in inst["pins"].items():
                if direction(cell, pin) != "output":
                    points[("pin", name, pin)] = net
        for port, net in self.output_ports.items():
            points[("port", port)] = net
        return points


def simulate(netlist, leaf_values, mask):
    values = {}
    functions = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = netlist.leaf(current)
            if key is not None:
                if key[0] == "const":
                    values[current] = mask if key[1] else 0
                else:
                    values[current] = leaf_values(key)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            inst = netlist.instances[name]
            cell = netlist.library[inst["master"]]
            inputs = [net for input_pin, net in inst["pins"].items()
                      if direction(cell, input_pin) != "output"]
            missing = [net for net in inputs if net not in values]
            if missing:
                stack.extend(missing)
                continue
            function = cell["pins"][pin][1]
            if function is None:
                raise SystemExit(f"cones: {inst['master']}/{pin} has no function")
            code = functions.setdefault((inst["master"], pin), python_function(function))
            env = {input_pin: values[net] for input_pin, net in inst["pins"].items() if net in values}
            values[current] = eval(code, {"v": env}) & mask
            stack.pop()
        return values[net]

    return value


def cone(netlist, net, cells):
    """Generated cells behind net, added to cells; returns the leaves reached."""
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = netlist.leaf(current)
        if key is not None:
            leaves.add(key)
            continue
        name, pin = netlist.driver[current]
        cells.add(name)
        inst = netlist.instances[name]
        cell = netlist.library[inst["master"]]
        for input_pin, input_net in inst["pins"].items():
            if direction(cell, input_pin) != "output":
                stack.append(input_net)
    return leaves


def tcl_word(text):
    return "{" + text + "}"


def tcl_source(origin):
    if "net" in origin:
        return "{net " + tcl_word(origin["net"]) + "}"
    leaf = origin["leaf"]
    return "{" + " ".join([leaf[0]] + [tcl_word(str(part)) for part in leaf[1:]]) + "}"


def tcl_pins(inputs):
    return " ".join(f"{pin} {tcl_source(origin)}" for pin, origin in sorted(inputs.items()))


def tcl_outputs(outputs):
    return " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(outputs.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)

    # leaves take the same random vectors in both netlists
    mask = (1 << VECTORS) - 1
    old_points = old.endpoints()
    new_points = new.endpoints()
    old_registers = {name for name in old.instances if old.boundary(name)}
    new_registers = {name for name in new.instances if new.boundary(name)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)

    # Synthesis merges equal registers, and not always the same ones, so a register found in one
    # netlist alone whose next state equals that of a register of the other is the same register.
    # Its output then takes the other's vectors, until no more pairs are found.
    aliases = {}

    def simulations():
        cache = {}

        def leaf_values(key):
            if key[0] == "pin" and key[1] in aliases:
                key = ("pin", aliases[key[1]], key[2])
            if key not in cache:
                cache[key] = random.Random(f"{args.seed}:{key}").getrandbits(VECTORS)
            return cache[key]

        return simulate(old, leaf_values, mask), simulate(new, leaf_values, mask)

    def state(netlist, value, name):
        pins = netlist.instances[name]["pins"]
        return (netlist.instances[name]["master"],) + tuple(value(pins[pin]) for pin in ("D", "RESET_B") if pin in pins)

    while True:
        old_value, new_value = simulations()
        old_states = {}
        for name in old_registers:
            if "D" in old.instances[name]["pins"]:
                old_states.setdefault(state(old, old_value, name), name)
        new_states = {}
        for name in new_registers:
            if "D" in new.instances[name]["pins"]:
                new_states.setdefault(state(new, new_value, name), name)
        found = {}
        for name in added:
            if "D" in new.instances[name]["pins"]:
                twin = old_states.get(state(new, new_value, name))
                if twin and aliases.get(name) != twin:
                    found[name] = twin
        for name in removed:
            if "D" in old.instances[name]["pins"]:
                twin = new_states.get(state(old, old_value, name))
                if twin and aliases.get(name) != twin:
                    found[name] = twin
        if not found:
            break
        aliases.update(found)
    merged = {name: twin for name, twin in aliases.items() if name in added}
    new_registers_only = sorted(name for name in added if name not in merged)
    removed_registers = sorted(name for name in removed if name not in aliases)

    # An endpoint changes when its cone reaches a new register or its value differs on the random
    # vectors; the sign-off's equivalence proof covers the rest.
    # A register merged with one whose next state the change alters is a new register after all,
    # and the endpoints that read it change with it.
    while True:
        changed = []
        for key, net in sorted(new_points.items()):
            if key[0] == "pin" and key[1] in added:
                continue
            if key not in old_points:
                raise SystemExit(f"cones: endpoint {key} has no counterpart in the old netlist")
            reached = cone(new, net, set())
            if any(leaf[0] == "pin" and leaf[1] in new_registers_only for leaf in reached) \
                    or old_value(old_points[key]) != new_value(net):
                changed.append((key, net))
        altered = {key[1] for key, net in changed if key[0] == "pin"}
        split = [name for name, twin in merged.items() if twin in altered]
        if not split:
            break
        for name in split:
            del merged[name]
            del aliases[name]
            new_registers_only.append(name)
        new_registers_only.sort()
        old_value, new_value = simulations()

    # cells to copy: the cones of changed endpoints and of the new registers' inputs
    targets = [(key, net) for key, net in changed]
    for name in new_registers_only:
        inst = new.instances[name]
        cell = library[inst["master"]]
        for pin, net in inst["pins"].items():
            if direction(cell, pin) != "output" and pin != "CLK":
                targets.append((("pin", name, pin), net))
    copied = set()
    for key, net in targets:
        cone(new, net, copied)

    # Buffers of synthesis are passed through, since layout buffers by its own repair, and a merged
    # register's output is its twin's.
    def source(net):
        while True:
            key = new.leaf(net)
            if key is not None:
                if key[0] == "pin" and key[1] in merged:
                    key = ("pin", merged[key[1]], key[2])
                return {"leaf": list(key)}
            name, pin = new.driver[net]
            if BUFFER.match(new.instances[name]["master"]):
                net = new.instances[name]["pins"]["A"]
                continue
            return {"net": net}

    cells = []
    order = []
    placed = set()

    def visit(name):
        if name in placed:
            return
        placed.add(name)
        inst = new.instances[name]
        cell = library[inst["master"]]
        for pin, net in inst["pins"].items():
            if direction(cell, pin) != "output":
                origin = source(net)
                if "net" in origin:
                    visit(new.driver[origin["net"]][0])
        order.append(name)

    for name in sorted(copied):
        if not BUFFER.match(new.instances[name]["master"]):
            visit(name)
    for name in order:
        inst = new.instances[name]
        cell = library[inst["master"]]
        inputs = {}
        outputs = {}
        for pin, net in inst["pins"].items():
            if direction(cell, pin) == "output":
                outputs[pin] = net
            else:
                inputs[pin] = source(net)
        cells.append({"name": name, "master": inst["master"], "inputs": inputs, "outputs": outputs})

    registers = []
    for name in new_registers_only:
        inst = new.instances[name]
        cell = library[inst["master"]]
        inputs = {}
        outputs = {}
        for pin, net in inst["pins"].items():
            if direction(cell, pin) == "output":
                outputs[pin] = net
            elif pin != "CLK":
                inputs[pin] = source(net)
        registers.append({"name": name, "master": inst["master"], "inputs": inputs, "outputs": outputs,
                          "clock": new.instances[name]["pins"].get("CLK")})

    endpoints = [{"inst": key[1], "pin": key[2], "source": source(net)} for key, net in changed if key[0] == "pin"]
    ports = [{"port": key[1], "source": source(net)} for key, net in changed if key[0] == "port"]
    # every net that a copied cell or register touches, and each changed endpoint's old net
    touched = {json.dumps(origin, sort_keys=True) for item in cells + registers for origin in item["inputs"].values()}
    touched |= {json.dumps({"net": net}) for item in cells + registers for net in item["outputs"].values()}
    result = {
        "cells": cells,
        "registers": registers,
        "endpoints": endpoints,
        "ports": ports,
        "removed_registers": removed_registers,
        "merged_registers": merged,
        "counts": {
            "cone_cells": len(cells),
            "new_registers": len(registers),
            "changed_endpoints": len(changed),
            "synthesis_buffers_passed": len([name for name in copied if BUFFER.match(new.instances[name]["master"])]),
            "cone_count": len(cells) + len(registers),
            "patch_nets": len(touched) + len(endpoints) + len(ports),
        },
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)

    with open(args.tcl, "w") as handle:
        handle.write("# generated by flow/eco/cones.py from " + args.old + " and " + args.new + "\n")
        handle.write("set eco_registers {\n")
        for register in registers:
            handle.write(f"  {{{tcl_word(register['name'])} {register['master']} "
                         f"{{{tcl_pins(register['inputs'])}}} {{{tcl_outputs(register['outputs'])}}}}}\n")
        handle.write("}\nset eco_cells {\n")
        for cell in cells:
            handle.write(f"  {{{tcl_word(cell['name'])} {cell['master']} "
                         f"{{{tcl_pins(cell['inputs'])}}} {{{tcl_outputs(cell['outputs'])}}}}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for endpoint in endpoints:
            handle.write(f"  {{{tcl_word(endpoint['inst'])} {endpoint['pin']} {tcl_source(endpoint['source'])}}}\n")
        handle.write("}\n")

    print(f"cones: {len(changed)} changed endpoints, {len(registers)} new registers, "
          f"{len(removed_registers)} removed registers, {len(cells)} cells to copy, "
          f"{result['counts']['patch_nets']} nets on their pins and the endpoints' old nets")
    for name, twin in sorted(merged.items()):
        print("same register", name, twin)
    for key, net in changed:
        print("changed", "/".join(str(part) for part in key[1:]))
    for register in registers:
        print("new", register["name"], register["master"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
