#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from netlist_ports import top_ports

CONTROL_OUTPUTS = ["ref_ready", "rcv_ready", "res_valid", "reg_ack", "tap_tdo"]
CLOCKS_NS = {"clk": 6.666, "reg_clk": 20.0, "tck": 50.0}
RESET_NS = 400.0


def fail(text):
    print(f"four state: {text}")
    sys.exit(1)


def testbench(top, ports, outputs, cycles):
    clocks = {name: period for name, period in CLOCKS_NS.items() if name in ports}
    lines = ["`timescale 1ns/1ps", "module four_state_bench;"]
    lines += [f"  logic [{size - 1}:0] {name} = '0;" for name, (direction, size) in ports.items() if direction == "input"]
    lines += [f"  wire [{size - 1}:0] {name};" for name, (direction, size) in ports.items() if direction == "output"]
    lines += ["  int samples = 0;", ""]
    lines += [f"  {top} dut ("] + [",\n".join(f"    .{name}({name})" for name in ports)] + ["  );", ""]
    lines += [f"  always #{period / 2} {name} = ~{name};" for name, period in clocks.items()]
    lines += ["", "  initial begin", f"    #{RESET_NS};"]
    lines += [f"    {name} = 1'b1;" for name in ports if name.endswith("rst_n")]
    lines += [f"    repeat ({cycles}) begin", "      @(negedge clk);", "      samples++;"]
    for name in outputs:
        lines.append(f"      if ($isunknown({name})) $display(\"UNKNOWN %0t {name} %b\", $time, {name});")
    lines += ["    end"] + [f"    $display(\"FINAL {name} %b\", {name});" for name in outputs]
    lines += ["    $display(\"SAMPLES %0d\", samples);", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="No control output is unknown after reset, in Icarus with the kit's models.")
    parser.add_argument("--top", default="fdec")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--outputs", nargs="+", default=CONTROL_OUTPUTS)
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles after reset")
    parser.add_argument("--work", required=True, help="scratch folder")
    arguments = parser.parse_args()

    for netlist in arguments.netlist:
        if not Path(netlist).is_file():
            fail(f"no netlist {netlist}")
    ports = top_ports(arguments.netlist, arguments.top)
    if not ports:
        fail(f"no module {arguments.top} with port declarations in {' '.join(arguments.netlist)}")
    for name in arguments.outputs + ["clk"]:
        if name not in ports:
            fail(f"{arguments.top} has no port {name}")
    if not any(name.endswith("rst_n") for name in ports):
        fail(f"{arguments.top} has no reset port")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "bench.sv").write_text(testbench(arguments.top, ports, arguments.outputs, arguments.cycles))

    # The kit's flops get 100 ps from clock to output in a copy of its models, else a flop clocked
    # through a clock gate or mux samples data that its neighbours already changed in the same step.
    cells = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    models = (cells / "sg13g2_stdcell.v").read_text()
    delayed, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", models)
    if count == 0:
        fail("no flop output found in the kit's cell models")
    (work / "cells.v").write_text(delayed)
    text = "".join(Path(netlist).read_text() for netlist in arguments.netlist)
    memories = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    sources = [str(memories / f"{macro}.v") for macro in macros]
    if macros:
        sources.append(str(memories / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))

    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_bench", "-o", str(work / "bench.vvp"),
                            str(work / "bench.sv"), str(work / "cells.v"), str(cells / "sg13g2_udp.v"), *sources,
                            *arguments.netlist], capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        fail(f"iverilog failed, see {work / 'build.log'}")
    run = subprocess.run(["vvp", "-n", str((work / "bench.vvp").resolve())], cwd=work, capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    samples = re.findall(r"^SAMPLES (\d+)$", run.stdout, re.M)
    if run.returncode or not samples or int(samples[0]) != arguments.cycles:
        fail(f"the simulation did not finish, see {work / 'run.log'}")

    unknown = {}
    for time, name, value in re.findall(r"^UNKNOWN (\d+) (\w+) (\S+)$", run.stdout, re.M):
        unknown.setdefault(name, []).append((int(time) / 1000.0, value))
    print(f"four-state simulation of {arguments.top}: resets released at {RESET_NS:g} ns, {arguments.cycles} clk cycles after")
    final = dict(re.findall(r"^FINAL (\w+) (\S+)$", run.stdout, re.M))
    print(f"{'output':<12} {'unknown samples':>15} {'first unknown ns':>17} {'last value':>10} result")
    for name in arguments.outputs:
        seen = unknown.get(name, [])
        first = f"{seen[0][0]:.1f}" if seen else "-"
        print(f"{name:<12} {len(seen):>15} {first:>17} {final.get(name, '?'):>10} {'MISS' if seen else 'ok'}")
    if unknown:
        fail(f"{len(unknown)} control outputs unknown after reset")
    print("four state: every control output known after reset")


if __name__ == "__main__":
    main()
