#!/usr/bin/env python3
"""A chain listing has one line per chain, 'chain_index length first_cell last_cell', where chain_index is
the bit of the level's scan_in and scan_out ports, length the number of flops between them and the two
cells the first and last flop of the chain, their names compared without backslashes. Blank lines and
text after '#' are ignored.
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


def testbench(top, ports, cycles, clock):
    width = ports["scan_in"][1]
    inputs = [name for name, (direction, _) in ports.items() if direction == "input" and name not in (clock, "scan_in")]
    declarations = [f"  logic [{ports[name][1] - 1}:0] {name} = '0;" for name in inputs]
    declarations += [f"  wire [{size - 1}:0] {name};" for name, (direction, size) in ports.items()
                     if direction == "output" and name != "scan_out"]
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    resets = [name for name in inputs if name.endswith("rst_n")]
    uses_tap = all(name in ports for name in ("tck", "tap_select", "tap_shift", "tap_update", "tap_tdi"))
    if not uses_tap and not all(name in ports for name in ("scan_en", "test_mode")):
        fail(f"{top} has neither a test data register port nor scan_en and test_mode")

    # Scan enable and test mode are bits 0 and 1 of the test data register, shifted in from tap_tdi
    # least significant bit first and copied to the update stage.
    if uses_tap:
        setup = """
    repeat (2) @(negedge tck);
    tap_select = 1'b1;
    tap_shift = 1'b1;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      tap_tdi = (8'b0000_0011 >> bit_index) & 1'b1;
      @(negedge tck);
    end
    tap_shift = 1'b0;
    tap_update = 1'b1;
    @(negedge tck);
    tap_update = 1'b0;
    tap_select = 1'b0;
    repeat (2) @(negedge tck);"""
    else:
        setup = """
    scan_en = 1'b1;
    test_mode = 1'b1;"""
    clocks = [f"  always #{PERIOD_NS / 2} {clock} = ~{clock};"]
    if "tck" in ports:
        clocks.append(f"  always #{TCK_NS / 2} tck = ~tck;")
    if "reg_clk" in ports:
        clocks.append("  always #10.0 reg_clk = ~reg_clk;")
    return f"""`timescale 1ns/1ps
module scan_shift_bench;
  logic {clock} = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
{chr(10).join(declarations)}
  logic [{width - 1}:0] pattern [0:{cycles - 1}];
  int trace;

  {top} dut (
{connections}
  );

{chr(10).join(clocks)}

  initial begin
    $readmemb("pattern.txt", pattern);
    trace = $fopen("scan_out.txt", "w");
{"".join(f"    {name} = 1'b0;{chr(10)}" for name in resets)}    #{RESET_NS};
{"".join(f"    {name} = 1'b1;{chr(10)}" for name in resets)}{setup}
    @(negedge {clock});
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      $fwrite(trace, "%b\\n", scan_out);
      scan_in = pattern[cycle];
      @(negedge {clock});
    end
    $fclose(trace);
    $finish;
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


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True, help="chain listing of the level given by --top")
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
    for name in (arguments.clock, "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{arguments.top} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        fail("scan_in and scan_out differ in width")

    # Top chains 2i and 2i+1 run through lane i's chains 0 and 1, unless the top's own listing has them.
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
    text = "".join(Path(netlist).read_text() for netlist in arguments.netlist)
    instances = set(name.replace("\\", "") for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M))
    for index, (_, first, last) in chains.items():
        for cell in (first, last):
            if cell.split("/")[-1].replace("\\", "") not in instances:
                fail(f"chain {index}: no instance {cell} in the netlists")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    cycles = max(length for length, _, _ in chains.values()) + MARGIN
    generator = random.Random(arguments.seed)
    patterns = {index: "".join(generator.choice("01") for _ in range(cycles)) for index in chains}
    (work / "pattern.txt").write_text("".join(
        "".join(patterns[index][cycle] for index in reversed(range(width))) + "\n" for cycle in range(cycles)))
    (work / "bench.sv").write_text(testbench(arguments.top, ports, cycles, arguments.clock))
    (work / "clock_gates.v").write_text(CLOCK_GATES)

    # cell models from the kit's Liberty, memories from its functional models
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    memories = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib; "
                    f"write_verilog -noattr {work}/cells.v"], check=True)
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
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
    run = subprocess.run([str((work / "obj/bench").resolve()), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
                         cwd=work, capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode:
        fail(f"simulation failed, see {work / 'run.log'}")

    # scan_out before each rising edge; a chain of length L gives out[m] = in[m - L]
    lines = (work / "scan_out.txt").read_text().split() if (work / "scan_out.txt").is_file() else []
    if len(lines) != cycles or any(not re.fullmatch(f"[01]{{{width}}}", line) for line in lines):
        fail(f"scan_out.txt holds {len(lines)} lines, not {cycles} of {width} known bits")
    print(f"scan shift of {arguments.top}: {cycles} cycles at {PERIOD_NS:g} ns, seed {arguments.seed}")
    print(f"{'chain':>5} {'listed':>7} {'measured':>9}  {'first cell':<36} {'last cell':<36} result")
    misses = 0
    for index in sorted(chains):
        length, first, last = chains[index]
        observed = "".join(line[width - 1 - index] for line in lines)
        expected = patterns[index]
        measured = next((lag for lag in range(1, cycles - MARGIN + 1) if observed[lag:] == expected[:cycles - lag]), None)
        result = "ok" if measured == length else "MISS"
        misses += result != "ok"
        print(f"{index:>5} {length:>7} {measured if measured else 'broken':>9}  {first:<36} {last:<36} {result}")
    if misses:
        fail(f"{misses} of {len(chains)} chains do not shift as listed")
    print(f"scan shift: every chain shifts its pattern through, {len(chains)} chains")


if __name__ == "__main__":
    main()
