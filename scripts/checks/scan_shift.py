#!/usr/bin/env python3
"""A chain listing has one line per chain, 'chain_index length first_cell last_cell', where chain_index is
the bit of the level's scan_in and scan_out ports, length the number of flops between them and the two
cells the first and last flop of the chain, their names compared without backslashes. Blank lines and
text after '#' are ignored.

Without --chains the level must have the test data register's ports and no scan ports, and only the register
is exercised.
"""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from netlist_ports import top_ports

PERIOD_NS = 40.0
TCK_NS = 50.0
RESET_NS = 400.0
MARGIN = 64
SIMULATION_S = 1800

# test data register values of the scan_shift and scan_capture modes
SCAN_SHIFT_VALUE = 0x03
SCAN_CAPTURE_VALUE = 0x02
# Captured bits 3 and 4 are BIST done and fail, which the scan data can set, so the read back leaves them out.
READ_BACK_MASK = 0xE7

FLOP = re.compile(r"sg13g2_s?df\w+")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")
TAP_PORTS = ("tck", "tap_select", "tap_capture", "tap_shift", "tap_update", "tap_tdi", "tap_tdo")


def fail(text):
    print(f"scan shift: {text}")
    sys.exit(1)


def read_chains(path):
    if not Path(path).is_file():
        fail(f"no chain listing {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or int(fields[1]) == 0:
            fail(f"{path}:{number}: expected 'chain_index length first_cell last_cell', read '{line}'")
        index = int(fields[0])
        if index in chains:
            fail(f"{path}:{number}: chain {index} listed twice")
        chains[index] = (int(fields[1]), fields[2], fields[3])
    if not chains:
        fail(f"{path} lists no chain")
    return chains


# structural netlists

class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.cells = {}
        self.aliases = {}
        self.drivers = {}


def net(name, index=None):
    """Key and Verilog text of a net; an escaped name that is a plain identifier is that identifier."""
    if name.startswith("\\") and IDENTIFIER.fullmatch(name[1:]):
        name = name[1:]
    text = name + " " if name.startswith("\\") else name
    if index is None:
        return name, text
    return f"{name}[{index}]", f"{text}[{index}]"


def connection_bits(tokens, where):
    """Nets of a connection, most significant first, with None for a constant or a part select."""
    if tokens[:1] == ["{"]:
        if tokens[-1] != "}":
            fail(f"{where}: unread connection {' '.join(tokens)}")
        tokens = tokens[1:-1]
    items = [[]]
    for token in tokens:
        if token == ",":
            items.append([])
        else:
            items[-1].append(token)
    bits = []
    for item in items:
        if not item:
            continue
        if len(item) == 1 and (IDENTIFIER.fullmatch(item[0]) or item[0].startswith("\\")):
            bits.append(net(item[0]))
        elif len(item) == 4 and item[1] == "[" and item[2].isdigit() and item[3] == "]":
            bits.append(net(item[0], int(item[2])))
        elif "'" in item[0] or (len(item) == 6 and item[3] == ":"):
            bits.append(None)
        else:
            fail(f"{where}: unread connection {' '.join(item)}")
    return bits


def read_statement(module, tokens, where):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout"):
        depth = 0
        for token in tokens[1:]:
            depth += (token == "[") - (token == "]")
            if depth == 0 and token not in ("wire", "reg", "logic", ",", "]"):
                module.directions[net(token)[0]] = keyword
        return
    if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
        return
    if keyword == "assign":
        split = tokens.index("=")
        left = connection_bits(tokens[1:split], where)
        right = connection_bits(tokens[split + 1:], where)
        for target, source in zip(left, right) if len(left) == len(right) else ():
            if target and source:
                module.aliases[target[0]] = source[0]
        return

    # instance, named connections only
    position = 1
    if tokens[position] == "#":
        depth = 0
        for position in range(2, len(tokens)):
            depth += (tokens[position] == "(") - (tokens[position] == ")")
            if depth == 0:
                break
        position += 1
    if position + 1 >= len(tokens) or tokens[position + 1] != "(" or tokens[-1] != ")":
        fail(f"{where}: unread statement {' '.join(tokens[:8])}")
    key, text = net(tokens[position])
    pins = {}
    position += 2
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            fail(f"{where}: {key} has a connection that is not by name")
        pin = tokens[position + 1]
        depth, end = 1, position + 3
        while depth:
            depth += (tokens[end] == "(") - (tokens[end] == ")")
            end += 1
        pins[pin] = connection_bits(tokens[position + 3:end - 1], f"{where}: {key}.{pin}")
        position = end
    module.cells[key] = (keyword, pins, text)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
            while tokens[position] != "endmodule":
                end = tokens.index(";", position)
                read_statement(module, tokens[position:end], f"{path}: module {module.name}")
                position = end + 1
            position += 1

    # drivers: the kit's output pins, and the outputs of modules in the netlists
    for module in modules.values():
        for cell, (master, pins, _) in module.cells.items():
            if master in modules:
                outputs = [pin for pin in pins if modules[master].directions.get(pin) == "output"]
            elif master.startswith("sg13g2_"):
                outputs = [pin for pin in pins if pin in CELL_OUTPUTS]
            else:
                continue
            for pin in outputs:
                for bit in pins[pin]:
                    if bit:
                        module.drivers[bit[0]] = (cell, pin)
    return modules


# clock gates behind flops

def local_source(module, start, memo):
    """The clock gate behind a net, through buffers and inverters: ('gate', cell), ('port', name) or None."""
    if (module.name, start) in memo:
        return memo[module.name, start]
    name, seen, source = start, set(), None
    while name not in seen:
        seen.add(name)
        if name in module.aliases:
            name = module.aliases[name]
            continue
        if name not in module.drivers:
            source = ("port", name) if name in module.directions else None
            break
        cell, pin = module.drivers[name]
        master, pins, _ = module.cells[cell]
        if CLOCK_GATE.fullmatch(master) and pin == "GCLK":
            source = ("gate", cell)
            break
        if PASS_THROUGH.fullmatch(master) and len(pins.get("A", [])) == 1 and pins["A"][0]:
            name = pins["A"][0][0]
            continue
        break
    memo[module.name, start] = source
    return source


def gated_flops(modules, top):
    """Every flop whose clock pin is reached from a clock gate's GCLK, with the level that holds it."""
    flops, gates, instances, memo = [], {}, {}, {}

    def visit(module, path, texts, parents):
        instances[module.name] = instances.get(module.name, 0) + 1
        gates[module.name] = gates.get(module.name, 0) + sum(
            bool(CLOCK_GATE.fullmatch(master)) for master, _, _ in module.cells.values())
        for name, (master, pins, text) in module.cells.items():
            if master in modules:
                visit(modules[master], path + [name], texts + [text], parents + [(module, name)])
                continue
            if not FLOP.fullmatch(master) or len(pins.get("CLK", [])) != 1 or not pins["CLK"][0]:
                continue
            source, frames, gate_path = local_source(module, pins["CLK"][0][0], memo), list(parents), list(path)
            while source and source[0] == "port" and frames:
                parent, instance = frames.pop()
                gate_path.pop()
                bits = parent.cells[instance][1].get(source[1], [])
                source = local_source(parent, bits[0][0], memo) if len(bits) == 1 and bits[0] else None
            if not source or source[0] != "gate":
                continue
            output = pins.get("Q", [])
            reference = None
            if len(output) == 1 and output[0]:
                reference = ".".join(["dut", *texts, output[0][1]])
            flops.append((module.name, "/".join(part.lstrip("\\") for part in path + [name]), reference,
                          "/".join(gate_path + [source[1]])))

    visit(modules[top], [], [], [])
    return flops, gates, instances


def mode_probes(modules, top, ports):
    """Nets that carry scan enable and test mode: the level's own outputs, its lanes' inputs and the scan
    enable pins of its own scan flops."""
    scan_enables, test_modes, enable_nets = [], [], {}
    if ports.get("scan_enable", ("",))[0] == "output":
        scan_enables.append(("scan_enable", "dut.scan_enable"))
    if ports.get("test_mode", ("",))[0] == "output":
        test_modes.append(("test_mode", "dut.test_mode"))
    for name, (master, pins, text) in modules[top].cells.items():
        if master in modules:
            if modules[master].directions.get("scan_en") == "input":
                scan_enables.append((f"{name}/scan_en", f"dut.{text}.scan_en"))
            if modules[master].directions.get("test_mode") == "input":
                test_modes.append((f"{name}/test_mode", f"dut.{text}.test_mode"))
        elif SCAN_FLOP.fullmatch(master) and len(pins.get("SCE", [])) == 1 and pins["SCE"][0]:
            enable_nets[pins["SCE"][0][0]] = f"dut.{pins['SCE'][0][1]}"
    scan_enables += sorted(enable_nets.items())
    return scan_enables, test_modes


# bench

def testbench(top, ports, clock, cycles, gated, scan_enables, test_modes):
    scan = cycles > 0
    uses_tap = all(name in ports for name in TAP_PORTS)
    if not uses_tap and not all(name in ports for name in ("scan_en", "test_mode")):
        fail(f"{top} has neither a test data register port nor scan_en and test_mode")
    fixed = (clock, "scan_in") if scan else ()
    inputs = [name for name, (direction, _) in ports.items() if direction == "input" and name not in fixed]
    declarations = [f"  logic [{ports[name][1] - 1}:0] {name} = '0;" for name in inputs]
    declarations += [f"  wire [{size - 1}:0] {name};" for name, (direction, size) in ports.items()
                     if direction == "output" and name != "scan_out"]
    if scan:
        width = ports["scan_in"][1]
        declarations = [f"  logic {clock} = 1'b0;", f"  logic [{width - 1}:0] scan_in = '0;",
                        f"  wire [{width - 1}:0] scan_out;", *declarations,
                        f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];"]
    declarations.append("  int trace, gated_trace, register_trace;")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    resets = [name for name in inputs if name.endswith("rst_n")]

    # Verilator takes at most 40,000 tokens on a line, so the concatenations put eight items on each.
    def concatenation(items):
        items = list(items)
        return ",\n    ".join(", ".join(items[first:first + 8]) for first in range(0, len(items), 8))

    probes = []
    if gated:
        probes.append(f"  wire [{len(gated) - 1}:0] gated_flops = {{{concatenation(gated)}}};")
    if uses_tap:
        for name, nets in (("scan_enables", scan_enables), ("test_modes", test_modes)):
            probes.append(f"  wire [{len(nets) - 1}:0] {name} = {{{concatenation(text for _, text in nets)}}};")

    clocks = []
    if scan:
        clocks.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")
    if "tck" in ports:
        clocks.append(f"  always #{TCK_NS / 2} tck = ~tck;")
    if "reg_clk" in ports:
        clocks.append("  always #10.0 reg_clk = ~reg_clk;")

    # Each TAP state lasts one tck cycle and its strobes act at the rising edge that ends it. tap_tdo shows
    # shift stage bit 0, so it is read before each shifting edge.
    tasks = ""
    if uses_tap:
        tasks = """
  task automatic tap_state(input logic select, input logic capture, input logic shift, input logic update,
                           input logic tdi);
    {tap_select, tap_capture, tap_shift, tap_update, tap_tdi} = {select, capture, shift, update, tdi};
    @(negedge tck);
  endtask

  task automatic tap_scan(input logic [7:0] value);
    logic [7:0] captured;
    @(negedge tck);
    // select-dr-scan, capture-dr
    tap_state(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    tap_state(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    // shift-dr
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      captured[bit_index] = tap_tdo;
      tap_state(1'b1, 1'b0, 1'b1, 1'b0, value[bit_index]);
    end
    // exit1-dr, update-dr, run-test/idle
    tap_state(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    tap_state(1'b1, 1'b0, 1'b0, 1'b1, 1'b0);
    tap_state(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    $fwrite(register_trace, "%b %b %b\\n", captured, scan_enables, test_modes);
  endtask
"""

    steps = [f"    {name} = 1'b0;" for name in resets] + [f"    #{RESET_NS};"] + [f"    {name} = 1'b1;" for name in resets]
    if uses_tap:
        steps += ["    register_trace = $fopen(\"register.txt\", \"w\");", "    repeat (2) @(negedge tck);",
                  f"    tap_scan(8'h{SCAN_SHIFT_VALUE:02x});"]
    else:
        steps += ["    scan_en = 1'b1;", "    test_mode = 1'b1;"]
    if scan:
        # Verilator prints at most 8,192 bits an argument, so the line is written in parts, high bits first.
        gated_line = "".join(f"      $fwrite(gated_trace, \"%b\", gated_flops[{high}:{max(high - 4095, 0)}]);\n"
                             for high in range(len(gated) - 1, -1, -4096))
        gated_line += "      $fwrite(gated_trace, \"\\n\");\n" if gated else ""
        steps += [f"""    $readmemb("pattern.txt", pattern);
    trace = $fopen("scan_out.txt", "w");
    gated_trace = $fopen("gated.txt", "w");
    @(negedge {clock});
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      $fwrite(trace, "%b\\n", scan_out);
{gated_line}      scan_in = pattern[cycle];
      @(negedge {clock});
    end
    $fclose(trace);
    $fclose(gated_trace);"""]
    if uses_tap:
        steps += ["", "    // leave for scan capture, then read back",
                  f"    tap_scan(8'h{SCAN_CAPTURE_VALUE:02x});", f"    tap_scan(8'h{SCAN_CAPTURE_VALUE:02x});",
                  "    $fclose(register_trace);"]
    steps.append("    $finish;")
    newline = "\n"
    return f"""`timescale 1ns/1ps
module scan_shift_bench;
{newline.join(declarations)}

  {top} dut (
{connections}
  );

{newline.join(clocks)}

{newline.join(probes)}
{tasks}
  initial begin
{newline.join(steps)}
  end
endmodule
"""


# The kit's clock gates have no function in Liberty, so read_liberty leaves them out.
CLOCK_GATES = """module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


# results

def shift_results(lines, width, chains, patterns, top, seed):
    cycles = len(lines)
    print(f"scan shift of {top}: {cycles} cycles at {PERIOD_NS:g} ns, seed {seed}")
    print(f"{'chain':>5} {'listed':>7} {'measured':>9}  {'first cell':<36} {'last cell':<36} result")
    shifted = set()
    for index in sorted(chains):
        length, first, last = chains[index]
        observed = "".join(line[width - 1 - index] for line in lines)
        expected = patterns[index]
        measured = next((lag for lag in range(1, cycles - MARGIN + 1) if observed[lag:] == expected[:cycles - lag]), None)
        result = "ok" if measured == length else "MISS"
        if measured == length:
            shifted.add(index)
        print(f"{index:>5} {length:>7} {measured if measured else 'broken':>9}  {first:<36} {last:<36} {result}")
    if len(shifted) < len(chains):
        return [f"{len(chains) - len(shifted)} of {len(chains)} chains do not shift as listed"], shifted
    print(f"scan shift: every chain shifts its pattern through, {len(chains)} chains")
    return [], shifted


def gated_results(flops, gates, instances, columns, chains, patterns, shifted):
    """Each gated flop's trace must follow some chain's pattern at a position within that chain."""
    cycles = len(columns[0]) if columns else 0
    lookup = {}
    for index in shifted:
        pattern = patterns[index]
        for position in range(1, chains[index][0] + 1):
            lookup.setdefault(pattern[cycles - MARGIN - position:cycles - position], (index, position))
    inverse = str.maketrans("01", "10")

    # A flop outside the chains that copies a chain flop during shift would follow the pattern too, so a
    # position taken twice counts as outside.
    placed, outside, taken = {}, [], set()
    for number, (level, name, _, _) in enumerate(flops):
        found = None
        if number < len(columns):
            for trace in (columns[number], columns[number].translate(inverse)):
                found = lookup.get(trace[-MARGIN:])
                if found and trace[found[1]:] == patterns[found[0]][:cycles - found[1]]:
                    break
                found = None
        if found and found not in taken:
            taken.add(found)
            placed[level] = placed.get(level, 0) + 1
        else:
            outside.append(name)

    print("gated flops: clock pin reached from a clock gate's GCLK through buffers and inverters")
    print(f"{'level':<16} {'instances':>9} {'clock gates':>11} {'gates used':>10} {'gated flops':>11} {'in a chain':>10}")
    problems = []
    for level in instances:
        count = sum(flop[0] == level for flop in flops)
        used = len({flop[3] for flop in flops if flop[0] == level})
        print(f"{level:<16} {instances[level]:>9} {gates[level]:>11} {used:>10} {count:>11} {placed.get(level, 0):>10}")
        if gates[level] and not count:
            problems.append(f"{level} has {gates[level]} clock gates and no flop traced behind them")
    if outside:
        problems.append(f"{len(outside)} of {len(flops)} gated flops shift in no chain: {', '.join(outside[:8])}"
                        + (" and more" if len(outside) > 8 else ""))
    if not flops and not problems:
        print("scan shift: no flop sits behind a clock gate")
    elif not problems:
        print(f"scan shift: every gated flop shifts in a chain, {len(flops)} flops")
    return problems


def summary(bits):
    if bits and bits == "1" * len(bits):
        return "1"
    if bits and bits == "0" * len(bits):
        return "0"
    return f"mixed, {bits.count('1')} of {len(bits)} at 1"


def register_results(path, top, scan_enables, test_modes):
    lines = path.read_text().splitlines() if path.is_file() else []
    shape = re.compile(rf"[01]{{8}} [01]{{{len(scan_enables)}}} [01]{{{len(test_modes)}}}")
    if len(lines) != 3 or not all(shape.fullmatch(line) for line in lines):
        return [f"{path} holds {len(lines)} lines, not 3 of the captured byte and the mode nets"]
    scans = [line.split() for line in lines]

    print(f"test data register of {top}, one tck cycle for each TAP state: Select-DR-Scan, Capture-DR, "
          "8 Shift-DR, Exit1-DR, Update-DR, Run-Test/Idle")
    print(f"nets observed: scan enable {len(scan_enables)}, test mode {len(test_modes)}; "
          "captured bits 3 and 4 are BIST status and not compared")
    print(f"{'step':<24} {'written':>7} {'read back':>9}  {'scan enable':<24} {'test mode':<24} result")
    problems = []
    steps = (("enter scan shift", SCAN_SHIFT_VALUE, 1, 0), ("leave scan shift", SCAN_CAPTURE_VALUE, 2, 1))
    for step, written, reading, probing in steps:
        read = int(scans[reading][0], 2)
        enable, mode = summary(scans[probing][1]), summary(scans[probing][2])
        good = read & READ_BACK_MASK == written and enable == str(written & 1) and mode == str(written >> 1 & 1)
        print(f"{step:<24} {f'0x{written:02x}':>7} {f'0x{read:02x}':>9}  {enable:<24} {mode:<24} {'ok' if good else 'MISS'}")
        if not good:
            problems.append(f"test data register read back 0x{read:02x} where 0x{written:02x} was written to {step}, "
                            f"with scan enable {enable} and test mode {mode}")
    if not problems:
        print("scan shift: test data register enters and leaves scan shift as written, and scan enable and "
              "test mode follow it")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", help="chain listing of the level given by --top")
    parser.add_argument("--lane-chains", help="chain listing of the lane, for top chains 0 to 7")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for netlist in arguments.netlist:
        if not Path(netlist).is_file():
            fail(f"no netlist {netlist}")
    ports = top_ports(arguments.netlist, arguments.top)
    if not ports:
        fail(f"no module {arguments.top} with port declarations in {' '.join(arguments.netlist)}")
    uses_tap = all(name in ports for name in TAP_PORTS)
    if not arguments.chains and ("scan_in" in ports or not uses_tap):
        fail(f"{arguments.top} needs a chain listing")
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    # Top chains 2i and 2i+1 run through lane i's chains 0 and 1, unless the top's own listing has them.
    chains, width, cycles = {}, 0, 0
    if arguments.chains:
        for name in (arguments.clock, "scan_in", "scan_out"):
            if name not in ports:
                fail(f"{arguments.top} has no port {name}")
        width = ports["scan_in"][1]
        if ports["scan_out"][1] != width:
            fail("scan_in and scan_out differ in width")
        chains = read_chains(arguments.chains)
        if arguments.lane_chains:
            lane = read_chains(arguments.lane_chains)
            for index in range(8):
                if index not in chains and index % 2 in lane:
                    length, first, last = lane[index % 2]
                    chains[index] = (length, f"u_lane{index // 2}/{first}", f"u_lane{index // 2}/{last}")
        if sorted(chains) != list(range(width)):
            fail(f"chains listed {sorted(chains)}, ports scan_in[{width - 1}:0]")

        # first and last cells must be instances of the netlists
        cell_names = {name.replace("\\", "") for module in modules.values() for name in module.cells}
        for index, (_, first, last) in chains.items():
            for cell in (first, last):
                if cell.split("/")[-1].replace("\\", "") not in cell_names:
                    fail(f"chain {index}: no instance {cell} in the netlists")
        cycles = max(length for length, _, _ in chains.values()) + MARGIN

    flops, gates, instances = gated_flops(modules, arguments.top)
    unobserved = [name for _, name, reference, _ in flops if reference is None]
    if unobserved:
        fail(f"{len(unobserved)} gated flops have no Q net to observe: {', '.join(unobserved[:8])}")
    scan_enables, test_modes = mode_probes(modules, arguments.top, ports) if uses_tap else ([], [])
    if uses_tap and (not scan_enables or not test_modes):
        fail(f"{arguments.top}: no net found that carries scan enable or test mode")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.txt", "gated.txt", "register.txt"):
        (work / stale).unlink(missing_ok=True)
    generator = random.Random(arguments.seed)
    patterns = {index: "".join(generator.choice("01") for _ in range(cycles)) for index in chains}
    (work / "pattern.txt").write_text("".join(
        "".join(patterns[index][cycle] for index in reversed(range(width))) + "\n" for cycle in range(cycles)))
    gated = [reference for _, _, reference, _ in flops] if chains else []
    (work / "bench.sv").write_text(testbench(arguments.top, ports, arguments.clock, cycles, gated, scan_enables,
                                             test_modes))
    (work / "clock_gates.v").write_text(CLOCK_GATES)

    # cell models from the kit's Liberty, memories from its functional models
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    memories = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib; "
                    f"write_verilog -noattr {work}/cells.v"], check=True)
    macros = sorted({master for module in modules.values() for master, _, _ in module.cells.values()
                     if master.startswith("RM_IHPSG13_")})
    models = [str(memories / f"{macro}.v") for macro in macros]
    if macros:
        models.append(str(memories / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_bench", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "unique", "--x-initial", "unique",
         "+define+FUNCTIONAL", "--Mdir", str(work / "obj"), "-o", "bench", str(work / "bench.sv"), str(work / "cells.v"),
         str(work / "clock_gates.v"), *models, *[str(Path(netlist).resolve()) for netlist in arguments.netlist]],
        capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        fail(f"verilator failed, see {work / 'build.log'}")
    try:
        run = subprocess.run([str((work / "obj/bench").resolve()), f"+verilator+seed+{arguments.seed}",
                              "+verilator+rand+reset+2"], cwd=work, capture_output=True, text=True, timeout=SIMULATION_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {SIMULATION_S} s")
    (work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode:
        fail(f"simulation failed, see {work / 'run.log'}")

    # scan_out before each rising edge; a chain of length L gives out[m] = in[m - L]
    problems, shifted, columns = [], set(), []
    if chains:
        lines = (work / "scan_out.txt").read_text().split() if (work / "scan_out.txt").is_file() else []
        if len(lines) != cycles or any(not re.fullmatch(f"[01]{{{width}}}", line) for line in lines):
            fail(f"scan_out.txt holds {len(lines)} lines, not {cycles} of {width} known bits")
        found, shifted = shift_results(lines, width, chains, patterns, arguments.top, arguments.seed)
        problems += found
        if flops:
            lines = (work / "gated.txt").read_text().split() if (work / "gated.txt").is_file() else []
            if len(lines) != cycles or any(not re.fullmatch(f"[01]{{{len(flops)}}}", line) for line in lines):
                fail(f"gated.txt holds {len(lines)} lines, not {cycles} of {len(flops)} known bits")
            columns = ["".join(column) for column in zip(*lines)]
    else:
        print(f"{arguments.top} has no scan chains, so only its test data register is exercised")
    problems += gated_results(flops, gates, instances, columns, chains, patterns, shifted)

    if uses_tap:
        problems += register_results(work / "register.txt", arguments.top, scan_enables, test_modes)
    else:
        print(f"{arguments.top} takes scan_en and test_mode at its ports, so it has no test data register to exercise")

    for problem in problems:
        print(f"scan shift: {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
