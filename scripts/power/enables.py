#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile
import time
from pathlib import Path

GATE_SIZE = 8
LANES = [f"u_lane{index}" for index in range(4)]

CELL_MODELS = """\
`timescale 1ns/1ps
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enabled;
  always_latch if (!CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_tiehi (output wire L_HI);
  assign L_HI = 1'b1;
endmodule
module sg13g2_tielo (output wire L_LO);
  assign L_LO = 1'b0;
endmodule
module sg13g2_inv_1 (output wire Y, input wire A);
  assign Y = ~A;
endmodule
module sg13g2_buf_8 (output wire X, input wire A);
  assign X = A;
endmodule
module sg13g2_nand2_1 (output wire Y, input wire A, input wire B);
  assign Y = ~(A & B);
endmodule
module sg13g2_nor2_1 (output wire Y, input wire A, input wire B);
  assign Y = ~(A | B);
endmodule
module sg13g2_a21oi_1 (output wire Y, input wire A1, input wire A2, input wire B1);
  assign Y = ~((A1 & A2) | B1);
endmodule
module sg13g2_o21ai_1 (output wire Y, input wire A1, input wire A2, input wire B1);
  assign Y = ~((A1 | A2) & B1);
endmodule
module sg13g2_dfrbpq_1 (output reg Q, input wire CLK, input wire D, input wire RESET_B);
  always @(posedge CLK or negedge RESET_B) Q <= !RESET_B ? 1'b0 : D;
endmodule
"""

# as the sign-off builds and runs its bench
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe", "--prefix",
    "Vbench", "--top-module", "fdec_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
]
BENCH_ARGUMENTS = ["+verilator+seed+1", "+cases=tests/cases/", "+period_ns=6.666"]

STORAGE = re.compile(r"\$_?(s?dff|adff|aldff|dlatch|adlatch|dffsr|sr_|sr$|ff_|ff$)", re.IGNORECASE)
KIT_STORAGE = re.compile(r"sg13g2_(s?df|dl[hl])")
BINARY = {"and": "&", "or": "|", "xor": "^", "xnor": "~^", "logic_and": "&&", "logic_or": "||", "eq": "==",
          "ne": "!=", "eqx": "===", "nex": "!==", "lt": "<", "le": "<=", "gt": ">", "ge": ">=", "add": "+",
          "sub": "-", "shl": "<<", "shr": ">>", "_AND_": "&", "_OR_": "|", "_XOR_": "^"}
UNARY = {"not": "~", "logic_not": "!", "reduce_and": "&", "reduce_or": "|", "reduce_bool": "|", "reduce_xor": "^",
         "neg": "-", "_NOT_": "~"}


def fail(message):
    print(f"enables: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd=None, env=None, timeout=None):
    with open(log, "w") as output:
        output.write(" ".join(str(part) for part in command) + "\n")
        output.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, env=env, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    return result.returncode


def export_sources(repo, revision, source):
    archive = subprocess.run(["git", "-C", str(repo), "archive", revision, "rtl", "tb", "tests"], capture_output=True)
    if archive.returncode != 0:
        fail(f"git archive of {revision} failed: {archive.stderr.decode().strip()}")
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(source, filter="data")
    commit = subprocess.run(["git", "-C", str(repo), "rev-parse", "--short", revision], capture_output=True, text=True)
    return commit.stdout.strip()


def flop_pins(cell_type):
    # clock polarity first and enable polarity last in yosys' names of single-bit flops
    match = re.fullmatch(r"\$_(DFF|DFFE|ALDFF|ALDFFE|DFFSR|DFFSRE)_([PN01]+)_", cell_type)
    if not match:
        return None
    kind, letters = match.groups()
    return letters[0], letters[-1] if kind.endswith("E") else None


def partition_of(name):
    head = name.split(".", 1)[0]
    return head if head in LANES and "." in name else "top"


def local_name(name):
    part = partition_of(name)
    return name if part == "top" else name[len(part) + 1:]


def unit_of(name):
    parts = local_name(name).split(".")
    if len(parts) == 1:
        return "fdec" if partition_of(name) == "top" else "fdec_lane"
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0]


def base_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def bit_range(indices, width):
    low, high = min(indices), max(indices)
    if len(indices) == width:
        return ""
    if high - low + 1 == len(indices):
        return f"[{high}:{low}]" if high != low else f"[{low}]"
    return f"{{{len(indices)} of {width}}}"


class Netlist:
    def __init__(self, path, registers):
        design = json.loads(Path(path).read_text())
        if "fdec" not in design["modules"]:
            fail(f"{path} holds no module fdec")
        module = design["modules"]["fdec"]
        self.cells = module["cells"]
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.registers = registers
        # each bit's names with the index it has in the written Verilog, which keeps declared ranges
        self.names = collections.defaultdict(list)
        self.widths = {}
        for name, net in module["netnames"].items():
            width = len(net["bits"])
            self.widths[name] = width
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
                    self.names[bit].append((name, index, width, bool(net["hide_name"])))
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for position, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (name, port, position)

    def public(self, bit):
        return [entry for entry in self.names.get(bit, []) if not entry[3]]

    def name_of(self, bit, prefer=""):
        entries = self.public(bit) or self.names.get(bit, [])
        if not entries:
            fail(f"bit {bit} has no net name")
        name, index, width, _ = min(entries, key=lambda entry: (not entry[0].startswith(prefer), entry[3],
                                                                  len(entry[0]), entry[0]))
        return name, index, width

    def text(self, bit, prefer=""):
        name, index, width = self.name_of(bit, prefer)
        return f"{name}[{index}]" if width > 1 or index else name

    def verilog(self, bit):
        name, index, width = self.name_of(bit)
        return f"\\{name} " + (f"[{index}]" if width > 1 or index else "")

    def register_of(self, bit):
        entries = self.public(bit)
        owned = sorted((entry for entry in entries if entry[0] in self.registers), key=lambda entry: entry[0])
        if owned:
            return owned[0][0], owned[0][1], [entry[0] for entry in owned[1:]]
        if entries:
            # words of a memory, named by yosys after the array
            entry = min(entries, key=lambda entry: (-entry[0].count("."), len(entry[0]), entry[0]))
            return entry[0], entry[1], []
        return "(unnamed)", 0, []

    # enables without a name, written out from the cells that build them
    def render(self, bits, levels=3):
        chunks = []
        for bit in bits:
            if isinstance(bit, str):
                key, index = ("const",), bit
            elif self.public(bit) or bit not in self.driver:
                name, index, _ = self.name_of(bit)
                key = ("wire", name)
            else:
                cell, port, index = self.driver[bit]
                key = ("cell", cell, port)
            if chunks and chunks[-1][0] == key:
                chunks[-1][1].append(index)
            else:
                chunks.append((key, [index]))
        texts = []
        for key, indices in chunks:
            if key[0] == "const":
                texts.append(f"{len(indices)}'b" + "".join(reversed(indices)))
            elif key[0] == "wire":
                texts.append(key[1] + bit_range(set(indices), self.widths[key[1]]))
            else:
                cell = self.cells[key[1]]
                width = len(cell["connections"][key[2]])
                texts.append(self.render_cell(cell, levels) + bit_range(set(indices), width))
        return texts[0] if len(texts) == 1 else "{" + ", ".join(reversed(texts)) + "}"

    def render_cell(self, cell, levels):
        if levels == 0:
            return "..."
        kind = cell["type"].removeprefix("$")
        operand = {port: self.render(bits, levels - 1) for port, bits in cell["connections"].items()
                   if cell["port_directions"].get(port) == "input"}
        if kind in BINARY:
            return f"({operand['A']} {BINARY[kind]} {operand['B']})"
        if kind in UNARY:
            return f"{UNARY[kind]}{operand['A']}"
        if kind in ("mux", "_MUX_"):
            return f"({operand['S']} ? {operand['B']} : {operand['A']})"
        return f"{kind}(" + ", ".join(operand[port] for port in sorted(operand)) + ")"


def collect_groups(netlist):
    clock_port = netlist.ports["clk"][0]
    groups = {}
    # kit flops (the spare groups) are counted apart, since they have no register name or enable
    kit_flops = collections.Counter()
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        pins = flop_pins(kind)
        if pins is None:
            if STORAGE.match(kind):
                fail(f"flop or latch {name} of type {kind} is not one the grouping knows")
            if KIT_STORAGE.match(kind):
                data = cell["connections"].get("D", [None])[0]
                driver = netlist.driver.get(data)
                tied = data == "0" or (driver and netlist.cells[driver[0]]["type"] == "sg13g2_tielo")
                kit_flops[(partition_of(name) != "top", kind, "data tied low" if tied else "data not tied")] += 1
            continue
        connections = cell["connections"]
        clock, q = connections["C"][0], connections["Q"][0]
        enable = connections["E"][0] if pins[1] else None
        if isinstance(clock, str) or isinstance(enable, str) or isinstance(q, str):
            fail(f"flop {name} has a constant clock, enable or output")
        register, index, merged = netlist.register_of(q)
        part = partition_of(register)
        key = (part, clock, pins[0], enable, pins[1])
        group = groups.setdefault(key, {"partition": part, "clock_bit": clock, "clock_edge": pins[0],
                                        "enable_bit": enable, "enable_level": pins[1], "outputs": [],
                                        "registers": collections.defaultdict(set), "merged": set()})
        group["registers"][register].add(index)
        group["merged"].update(local_name(other) for other in merged)
        group["outputs"].append(q)

    roots = {}
    result = []
    for group in groups.values():
        bit = group["clock_bit"]
        driver = netlist.driver.get(bit)
        driver_type = netlist.cells[driver[0]]["type"] if driver else None
        prefix = "" if group["partition"] == "top" else group["partition"] + "."
        gate_enable = None
        if driver_type == "sg13g2_slgcp_1":
            gate = netlist.cells[driver[0]]["connections"]
            root = gate["CLK"][0]
            gate_enable = gate["GATE"][0]
            group["clock"] = "gated clk" if root == clock_port else "gated " + netlist.text(root)
        else:
            root = bit
            group["clock"] = netlist.text(bit)
            if driver_type == "sg13g2_mux2_2":
                group["clock"] += " (reg_clk)"
        if group["clock_edge"] == "N":
            group["clock"] += " falling"
        group["root"] = roots.setdefault((root, group["clock_edge"]), len(roots))
        group["other_clock"] = root != clock_port or group["clock_edge"] != "P"
        group["gated"] = gate_enable is not None

        # A gated register can also have an enable of its own (a word select behind the gate of the
        # whole array). The gate's share of cycles sets its clock-pin power, the own enable its loads.
        group["gate"] = local_name(driver[0]) if gate_enable is not None else None
        group["gate_enable"] = "-" if gate_enable is None else enable_text(netlist, gate_enable, "P", prefix)[0]
        group["own"] = gate_enable is not None and group["enable_bit"] is not None
        if group["enable_bit"] is not None:
            group["enable"], group["derived"] = enable_text(netlist, group["enable_bit"], group["enable_level"], prefix)
        elif gate_enable is not None:
            group["enable"], group["derived"] = enable_text(netlist, gate_enable, "P", prefix)
        else:
            group["enable"], group["derived"] = "-", False
        group["flops"] = len(group["outputs"])
        group["local"] = {local_name(name): frozenset(indices) for name, indices in group["registers"].items()}
        group["units"] = collections.Counter()
        for name, indices in group["registers"].items():
            group["units"][unit_of(name)] += len(indices)
        result.append(group)

    root_list = [None] * len(roots)
    for key, index in roots.items():
        root_list[index] = key
    result.sort(key=lambda group: (group["partition"], -group["flops"], sorted(group["local"])[0],
                                   min(min(indices) for indices in group["local"].values())))
    for index, group in enumerate(result):
        group["index"] = index
    return result, root_list, kit_flops


def enable_text(netlist, bit, level, prefix):
    derived = not netlist.public(bit)
    if derived:
        text = netlist.render([bit]).replace(prefix, "")
        if text.startswith("(") and text.endswith(")"):
            text = text[1:-1]
    else:
        text = local_name(netlist.text(bit, prefix))
    if level == "N":
        text = f"!({text})" if derived else "!" + text
    return text, derived


def write_probe(netlist, groups, roots, path):
    # Counts run while rst_n is high at the edge. A group's outputs are also compared with their value
    # one edge earlier, to prove that no flop of the group changes after an edge at which its counted
    # enable was low.
    checked = [group for group in groups if group["enable_bit"] is not None]
    state_width = sum(group["flops"] for group in checked)
    lines = ["`timescale 1ns/1ps", "module enables_probe (", "  input wire rst_n,",
             f"  input wire [{len(roots) - 1}:0] root,", f"  input wire [{len(groups) - 1}:0] clock,",
             f"  input wire [{len(groups) - 1}:0] enable,", f"  input wire [{max(state_width, 1) - 1}:0] state",
             ");", "",
             f"  longint unsigned cycles [{len(roots)}];",
             f"  longint unsigned loads [{len(groups)}];",
             f"  longint unsigned edges [{len(groups)}];",
             f"  longint unsigned faults [{len(groups)}];",
             f"  logic [{max(state_width, 1) - 1}:0] last_state;",
             f"  logic [{len(groups) - 1}:0] last_enable;",
             f"  logic [{len(groups) - 1}:0] last_window;", "",
             "  initial begin",
             f"    for (int index = 0; index < {len(roots)}; index++) cycles[index] = 0;",
             f"    for (int index = 0; index < {len(groups)}; index++) begin",
             "      loads[index] = 0;", "      edges[index] = 0;", "      faults[index] = 0;", "    end",
             "    last_window = '0;", "  end", ""]
    for index, (root, edge) in enumerate(roots):
        trigger = "posedge" if edge == "P" else "negedge"
        lines.append(f"  always @({trigger} root[{index}]) if (rst_n) cycles[{index}] <= cycles[{index}] + 1;")
    lines.append("")

    by_clock = collections.defaultdict(list)
    for group in groups:
        by_clock[(group["clock_bit"], group["clock_edge"])].append(group)
    offset = 0
    for members in by_clock.values():
        first = members[0]["index"]
        trigger = "posedge" if members[0]["clock_edge"] == "P" else "negedge"
        lines.append(f"  always @({trigger} clock[{first}]) begin")
        for group in members:
            index = group["index"]
            lines.append(f"    if (rst_n && enable[{index}]) loads[{index}] <= loads[{index}] + 1;")
            lines.append(f"    if (rst_n) edges[{index}] <= edges[{index}] + 1;")
            if group["enable_bit"] is None:
                continue
            part = f"[{offset + group['flops'] - 1}:{offset}]"
            lines += [f"    if (rst_n && last_window[{index}] && !last_enable[{index}] && "
                      f"state{part} != last_state{part}) faults[{index}] <= faults[{index}] + 1;",
                      f"    last_state{part} <= state{part};",
                      f"    last_enable[{index}] <= enable[{index}];",
                      f"    last_window[{index}] <= rst_n;"]
            offset += group["flops"]
        lines.append("  end")
    lines += ["", "  final begin",
              f"    for (int index = 0; index < {len(roots)}; index++)",
              "      $display(\"ENABLES clock %0d %0d\", index, cycles[index]);",
              f"    for (int index = 0; index < {len(groups)}; index++)",
              "      $display(\"ENABLES group %0d %0d %0d\", index, loads[index], faults[index]);",
              f"    for (int index = 0; index < {len(groups)}; index++)",
              "      $display(\"ENABLES edges %0d %0d\", index, edges[index]);",
              f"    $display(\"ENABLES end {len(roots)} {len(groups)}\");",
              "  end", "", "endmodule", ""]

    def vector(references):
        return "{" + ", ".join(reversed(references)) + "}"

    enables = []
    for group in groups:
        if group["enable_bit"] is None:
            enables.append("1'b1")
        else:
            reference = netlist.verilog(group["enable_bit"])
            enables.append(reference if group["enable_level"] == "P" else f"!{reference}")
    state = [netlist.verilog(bit) for members in by_clock.values() for group in members
             if group["enable_bit"] is not None for bit in group["outputs"]]
    zero = "'0"
    lines += ["bind fdec enables_probe u_enables_probe (", "  .rst_n(rst_n),",
              f"  .root({vector([netlist.verilog(root) for root, _ in roots])}),",
              f"  .clock({vector([netlist.verilog(group['clock_bit']) for group in groups])}),",
              f"  .enable({vector(enables)}),",
              f"  .state({vector(state) if state else zero})", ");", ""]
    Path(path).write_text("\n".join(lines))


def build_bench(work, source, pdk_root):
    core_model = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    if not core_model.exists():
        fail(f"memory core model {core_model} not found")
    (work / "cells.sv").write_text(CELL_MODELS)
    sources = [core_model, work / "cells.sv", work / "flat.v", work / "probe.sv", source / "tb/fdec_tb.sv"]
    obj = work / "obj"
    command = ["verilator", *VERILATOR_FLAGS, "--Mdir", obj, "-I" + str(source / "tb"), *sources]
    stamp = hashlib.sha256(" ".join(map(str, command)).encode())
    for path in sources:
        stamp.update(Path(path).read_bytes())
    stamp = stamp.hexdigest()
    stamp_file = work / "bench.stamp"
    if (obj / "bench").exists() and stamp_file.exists() and stamp_file.read_text() == stamp:
        print("enables: bench up to date")
        return obj / "bench"

    if obj.exists():
        shutil.rmtree(obj)
    stamp_file.unlink(missing_ok=True)
    start = time.time()
    if run(command, work / "verilate.log") != 0:
        fail(f"verilator failed, see {work / 'verilate.log'}")
    make = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    if run(make, work / "compile.log") != 0 or not (obj / "bench").exists():
        fail(f"the bench did not compile, see {work / 'compile.log'}")
    stamp_file.write_text(stamp)
    print(f"enables: bench built in {time.time() - start:.0f} s")
    return obj / "bench"


def read_counts(log, groups, roots):
    if not Path(log).is_file():
        fail(f"no bench log {log}")
    lines = Path(log).read_text().splitlines()
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure or "BENCH PASS" not in lines:
        fail(f"the bench run did not pass ({failure or 'no BENCH PASS line'}), see {log}")
    cycles, loads, edges, faults, end = {}, {}, {}, {}, None
    for line in lines:
        if not line.startswith("ENABLES"):
            continue
        match = re.fullmatch(r"ENABLES (clock|group|edges|end) (\d+) (\d+)(?: (\d+))?", line)
        if not match or (match[1] == "group") != (match[4] is not None):
            fail(f"unparsed line in {log}: {line}")
        kind, first, second = match[1], int(match[2]), int(match[3])
        if kind == "clock":
            cycles[first] = second
        elif kind == "edges":
            edges[first] = second
        elif kind == "group":
            loads[first] = second
            faults[first] = int(match[4])
        else:
            end = (first, second)
    if end != (len(roots), len(groups)):
        fail(f"{log} lacks the line 'ENABLES end {len(roots)} {len(groups)}'")
    missing = [f"clock {index}" for index in range(len(roots)) if index not in cycles]
    missing += [f"group {group['index']}" for group in groups if group["index"] not in loads]
    missing += [f"edges of group {group['index']}" for group in groups if group["index"] not in edges]
    if missing:
        fail(f"{log} has no count for {', '.join(missing[:5])}")
    for group in groups:
        index = group["index"]
        group["loads"] = loads[index]
        group["edges"] = edges[index]
        group["cycles"] = cycles[group["root"]]
        if group["cycles"] == 0:
            fail(f"the clock of group {index} ({group['clock']}) never rose with rst_n high")
        if group["loads"] > group["cycles"]:
            fail(f"group {index} loads {group['loads']} times in {group['cycles']} cycles")
        if group["edges"] > group["cycles"] or (not group["gated"] and group["edges"] != group["cycles"]):
            fail(f"the clock of group {index} ({group['clock']}) has {group['edges']} edges in "
                 f"{group['cycles']} cycles of its root")
        if group["loads"] > group["edges"]:
            fail(f"group {index} ({sorted(group['local'])[0]}) loads {group['loads']} times on {group['edges']} "
                 f"edges of its clock")
        if faults[index]:
            fail(f"flops of group {index} ({sorted(group['local'])[0]}) changed {faults[index]} times after an "
                 f"edge at which the counted enable {group['enable']} was low")
        group["fraction"] = group["loads"] / group["cycles"]
        group["clocked"] = group["edges"] / group["cycles"]
        group["saved"] = group["flops"] * (1 - (group["clocked"] if group["gated"] else group["fraction"]))


def marks(group):
    result = []
    if group["flops"] < GATE_SIZE:
        result.append("small")
    if group["gated"]:
        result.append("gated")
        if group["own"]:
            result.append("own")
    elif group["other_clock"]:
        result.append("clock")
    if group["enable"] == "-":
        result.append("free")
    if group["derived"]:
        result.append("derived")
    if group["merged"]:
        result.append("merged")
    return result


def registers_text(local, widths, limit=None):
    # whole registers by name, part of one with its bits, many words of one array as a pattern
    counts = collections.Counter()
    by_base = collections.defaultdict(list)
    for name in local:
        by_base[base_name(name)].append(name)
    for base, names in by_base.items():
        if len(names) > 2:
            counts[base] += sum(len(local[name]) for name in names)
        else:
            for name in names:
                counts[name + bit_range(local[name], widths.get(name, len(local[name])))] += len(local[name])
    items = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    shown = [f"{name} {count}" for name, count in items[:limit]]
    if limit and len(items) > limit:
        shown.append(f"+{len(items) - limit} more")
    return ", ".join(shown)


def unit_text(units):
    names = sorted(units, key=lambda name: (-units[name], name))
    return names[0] if len(names) == 1 else "+".join(names[:2]) + ("+..." if len(names) > 2 else "")


def weighted(members, key):
    return sum(group["flops"] * group[key] for group in members) / sum(group["flops"] for group in members)


def top_rows(groups, widths):
    # the groups behind the word gates of one array as one row, and every other gate a row
    rows, gated = [], collections.defaultdict(list)
    for group in groups:
        if group["partition"] != "top":
            continue
        if group["gated"]:
            gated[(unit_text(group["units"]), base_name(group["gate"]), group["clock"])].append(group)
            continue
        rows.append(dict(group, unit=unit_text(group["units"]), registers_text=registers_text(group["local"], widths),
                         low=group["fraction"], high=group["fraction"], marks=marks(group)))
    for (unit, _, clock), members in gated.items():
        local = {}
        for group in members:
            local.update(group["local"])
        gates = len({group["clock_bit"] for group in members})
        enables = len({group["enable"] for group in members})
        enable = base_name(members[0]["enable"])
        if gates > 1:
            enable += f" ({gates} gates)"
        elif enables > 1:
            enable += f" ({enables} enables)"
        row_marks = ["gated"] + (["own"] if any(group["own"] for group in members) else [])
        rows.append({"unit": unit, "registers_text": registers_text(local, widths),
                     "flops": sum(group["flops"] for group in members), "clock": clock, "enable": enable,
                     "loads": sum(group["loads"] for group in members),
                     "cycles": sum(group["cycles"] for group in members),
                     "fraction": weighted(members, "fraction"), "clocked": weighted(members, "clocked"),
                     "low": min(group["fraction"] for group in members),
                     "high": max(group["fraction"] for group in members),
                     "saved": sum(group["saved"] for group in members), "marks": row_marks})
    rows.sort(key=lambda row: (-row["saved"], -row["flops"], row["registers_text"]))
    return rows


def lane_rows(groups, widths):
    rows = {}
    for group in groups:
        if group["partition"] == "top":
            continue
        key = (tuple(sorted(group["local"].items())), group["clock"], group["enable_level"])
        rows.setdefault(key, []).append(group)
    result = []
    for members in rows.values():
        first = members[0]
        loads = sum(group["loads"] for group in members)
        cycles = sum(group["cycles"] for group in members)
        fraction = loads / cycles
        clocked = sum(group["edges"] for group in members) / cycles
        row_marks = marks(first)
        if len(members) != len(LANES) or sorted(group["partition"] for group in members) != LANES:
            row_marks.append(f"lanes={len(members)}")
        if len({group["enable"] for group in members}) > 1:
            row_marks.append("enables-differ")
        result.append({"unit": unit_text(first["units"]), "registers_text": registers_text(first["local"], widths),
                       "flops": first["flops"], "clock": first["clock"], "enable": first["enable"], "loads": loads,
                       "cycles": cycles, "fraction": fraction, "clocked": clocked,
                       "low": min(group["fraction"] for group in members),
                       "high": max(group["fraction"] for group in members),
                       "saved": first["flops"] * (1 - (clocked if first["gated"] else fraction)),
                       "marks": row_marks, "lanes": len(members)})
    result.sort(key=lambda row: (-row["saved"], -row["flops"], row["registers_text"]))
    return result


def totals(groups):
    result = []

    def add(label, selected):
        result.append((label, len(selected), sum(group["flops"] for group in selected),
                       sum(group["saved"] for group in selected)))

    clk = [group for group in groups if not group["other_clock"] and not group["gated"]]
    enabled = [group for group in clk if group["enable_bit"] is not None]
    large = [group for group in enabled if group["flops"] >= GATE_SIZE]
    add("all flops", groups)
    add("on clk, free-running", [group for group in clk if group["enable_bit"] is None])
    add("on clk, with an enable", enabled)
    add("  groups of fewer than 8", [group for group in enabled if group["flops"] < GATE_SIZE])
    add("  groups of 8 or more", large)
    for limit in (0.5, 0.25, 0.1):
        add(f"    fraction below {limit}", [group for group in large if group["fraction"] < limit])
    add("behind clock gates", [group for group in groups if group["gated"]])
    add("  with an enable of their own", [group for group in groups if group["own"]])
    add("on reg_clk or tck", [group for group in groups if group["other_clock"]])
    return result


def notes(groups):
    out = []
    for title, part in (("top", "top"), ("lane", LANES[0])):
        members = [group for group in groups if group["partition"] == part]
        spread = collections.defaultdict(set)
        for group in members:
            for name in group["local"]:
                spread[name].add(group["index"])
        split = sorted((name for name in spread if len(spread[name]) > 1), key=lambda name: (-len(spread[name]), name))
        out.append(f"Registers of the {title} split over several groups (groups): " +
                   (", ".join(f"{name} ({len(spread[name])})" for name in split) or "none"))
        free = collections.Counter()
        for group in members:
            if group["enable_bit"] is None and not group["gated"]:
                for name, indices in group["local"].items():
                    free[base_name(name)] += len(indices)
        listed = [f"{name} {count}" for name, count in sorted(free.items(), key=lambda item: (-item[1], item[0]))
                  if count >= GATE_SIZE]
        out.append(f"Free-running registers of the {title} with 8 flops or more: " + (", ".join(listed) or "none"))
        out.append("")
    return out


def shorten(text, width):
    return text if len(text) <= width else text[:width - 3] + "..."


def write_tables(groups, kit_flops, widths, work, header):
    top = top_rows(groups, widths)
    lanes = lane_rows(groups, widths)
    columns = ["unit", "registers", "flops", "clock", "enable", "loads", "cycles", "fraction", "clocked", "min", "max",
               "saved", "marks"]

    def csv_row(row):
        return [row["unit"], row["registers_text"], row["flops"], row["clock"], row["enable"], row["loads"],
                row["cycles"], f"{row['fraction']:.4f}", f"{row['clocked']:.4f}", f"{row['low']:.4f}",
                f"{row['high']:.4f}", f"{row['saved']:.1f}", " ".join(row["marks"])]

    for name, rows in (("enables_top.csv", top), ("enables_lane.csv", lanes)):
        with open(work / name, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(columns)
            writer.writerows(csv_row(row) for row in rows)
    with open(work / "enables_groups.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["group", "partition", "unit", "registers", "flops", "clock", "enable", "loads", "cycles",
                         "fraction", "gate", "gate enable", "edges", "clocked", "saved", "marks", "merged with"])
        for group in groups:
            writer.writerow([group["index"], group["partition"], unit_text(group["units"]),
                             registers_text(group["local"], widths), group["flops"], group["clock"], group["enable"],
                             group["loads"], group["cycles"], f"{group['fraction']:.4f}", group["gate"] or "-",
                             group["gate_enable"], group["edges"], f"{group['clocked']:.4f}",
                             f"{group['saved']:.1f}", " ".join(marks(group)), " ".join(sorted(group["merged"]))])

    def table(title, rows, unit_width):
        out = [title, f"{'unit':{unit_width}} {'registers':56} {'flops':>5} {'clock':10} {'enable':44} "
                      f"{'loads/cycles':>15} {'fraction':>8} {'clocked':>7} {'min':>6} {'max':>6} {'saved':>7}  marks"]
        for row in rows:
            out.append(f"{shorten(row['unit'], unit_width):{unit_width}} {shorten(row['registers_text'], 56):56} "
                       f"{row['flops']:5d} {shorten(row['clock'], 10):10} {shorten(row['enable'], 44):44} "
                       f"{row['loads']:>7}/{row['cycles']:<7} {row['fraction']:8.4f} {row['clocked']:7.4f} "
                       f"{row['low']:6.4f} {row['high']:6.4f} {row['saved']:7.1f}  {' '.join(row['marks'])}")
        return out + [""]

    out = [header, ""]
    out += table("Top level (fdec without its lanes)", top, 22)
    out += table("Lane (fdec_lane), loads and cycles summed over the four lanes, flops and saved for one lane",
                 lanes, 14)
    out += ["Totals", f"{'':36} {'groups':>6} {'flops':>6} {'saved':>8}"]
    for title, selected in (("top", [group for group in groups if group["partition"] == "top"]),
                            ("four lanes", [group for group in groups if group["partition"] != "top"])):
        out.append(title)
        for label, count, flops, saved in totals(selected):
            out.append(f"  {label:34} {count:6d} {flops:6d} {saved:8.1f}")
    out += [""] + notes(groups)
    kit = [f"{count} in {'the four lanes' if lane else 'the top'} ({kind}, {tied})"
           for (lane, kind, tied), count in sorted(kit_flops.items())]
    out += ["Kit flops outside the groups: " + (", ".join(kit) or "none"), ""]
    out += ["fraction = loads / cycles, the share of clk cycles in which the flops load (data power).",
            "clocked = edges of the group's clock / cycles, the share in which its gate is open (clock power), "
            "1 on a free clock.",
            "saved = flops x (1 - clocked) for a gated group, the clock-pin cycles that its gate saves for each cycle "
            "of its root clock, and flops x (1 - fraction) for any other, what a gate on its enable would save.",
            "marks: small = fewer than 8 flops, clock = on reg_clk or tck, gated = behind a clock gate, own = behind "
            "a gate and with an enable of its own, which the enable column shows, free = no enable, derived = enable "
            "built by yosys from several conditions, merged = flops shared with another register of the same inputs, "
            "lanes=N = group found in N lanes only.", ""]
    (work / "enables.txt").write_text("\n".join(out))
    return top, lanes


def main():
    parser = argparse.ArgumentParser(description="Fraction of clk cycles in which each register group of fdec loads, "
                                                 "on a bench run of the RTL at a revision.")
    parser.add_argument("--repo", type=Path, default=Path(__file__).resolve().parents[2])
    parser.add_argument("--revision", default="HEAD")
    parser.add_argument("--work", type=Path, default=Path("/var/cache/fdec-enables"))
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of fdec, the package first")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--log", type=Path, help="take the counts from this bench log instead of a new run")
    arguments = parser.parse_args()

    start = time.time()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    source = work / "src"
    commit = export_sources(arguments.repo, arguments.revision, source)
    for path in arguments.rtl:
        if not (source / path).is_file():
            fail(f"{path} is not in {arguments.revision}")

    environment = dict(os.environ, ENABLES_WORK=str(work), RTL_FILES=" ".join(arguments.rtl))
    if run(["yosys", "-q", "-l", work / "yosys.log", "-c", Path(__file__).with_suffix(".tcl")], work / "yosys.out",
           cwd=source, env=environment) != 0:
        fail(f"yosys failed, see {work / 'yosys.log'}")
    registers = set()
    for line in (work / "registers.txt").read_text().split():
        module, _, cell = line.partition("/")
        if not cell.startswith("$driver$"):
            continue
        name = cell.removeprefix("$driver$")
        registers.update([f"{lane}.{name}" for lane in LANES] if module == "fdec_lane" else [name])
    if not registers:
        fail(f"no register names in {work / 'registers.txt'}")
    netlist = Netlist(work / "flat.json", registers)
    groups, roots, kit_flops = collect_groups(netlist)
    write_probe(netlist, groups, roots, work / "probe.sv")
    print(f"enables: {sum(group['flops'] for group in groups)} flops in {len(groups)} groups on {len(roots)} clocks")

    if arguments.log:
        log = arguments.log
    else:
        bench = build_bench(work, source, os.environ.get("PDK_ROOT", "/opt/pdk"))
        log = work / f"bench_{arguments.test}.log"
        begin = time.time()
        code = run([bench, f"+test={arguments.test}", *BENCH_ARGUMENTS], log, cwd=source, timeout=arguments.timeout)
        print(f"enables: bench +test={arguments.test} ran {time.time() - begin:.1f} s, exit code {code}")
    read_counts(log, groups, roots)

    clk_cycles = max(group["cycles"] for group in groups if not group["other_clock"])
    header = (f"Load enables of fdec at {commit} ({arguments.revision}), bench +test={arguments.test}, "
              f"{clk_cycles} clk cycles with rst_n high")
    widths = {local_name(name): width for name, width in netlist.widths.items()}
    top, lanes = write_tables(groups, kit_flops, widths, work, header)
    print(f"enables: {len(top)} top rows, {len(lanes)} lane rows in {work / 'enables.txt'}, "
          f"{time.time() - start:.0f} s")
    print("enables: PASS")


if __name__ == "__main__":
    main()
