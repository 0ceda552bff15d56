#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from netlist_ports import top_ports

CLOCKS_NS = {"clk": 6.666, "reg_clk": 20.0, "tck": 50.0}
RESET_NS = 400.0
MARCH_CYCLES = 2564
# reads and writes of each macro in March C-, 256 in each of five elements
MARCH_ACCESSES = 1280
DONE_LIMIT = 4000
FILL_LIMIT = 1000

# BIST_RESULT bits, lane i at 4i + 2 and up
TOP_BITS = {"u_ref_buf": 0, "u_rcv_buf": 1}
LANE_BITS = {"u_coef0": 0, "u_coef1": 1, "u_hist": 2, "u_grad": 3}
ADDRESS_STATUS = 0x02
ADDRESS_BIST_RESULT = 0x04


def fail(text):
    print(f"bist: {text}")
    sys.exit(1)


def module_text(text, name):
    found = re.search(rf"^module\s+{re.escape(name)}\s*\((.*?)^endmodule", text, re.S | re.M)
    return found.group(1) if found else None


def memory_instances(body):
    return [(master, name.lstrip("\\")) for master, name in
            re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# each macro's BIST_RESULT bit, data width and path in the bench
def find_macros(text, top, lane_module):
    top_body = module_text(text, top)
    lane_body = module_text(text, lane_module)
    if top_body is None or lane_body is None:
        fail(f"the netlists lack module {top if top_body is None else lane_module}")
    macros = {}

    def add(name, bit, master, path):
        width = re.search(r"_\d+x(\d+)_", master)
        if name in macros or not width:
            fail(f"macro {name} ({master}) found twice or of unknown width")
        macros[name] = (bit, int(width.group(1)), path)

    for master, instance in memory_instances(top_body):
        wrapper = instance.split(".")[0]
        if wrapper not in TOP_BITS:
            fail(f"{top} holds a macro {instance} that BIST_RESULT does not name")
        add(wrapper, TOP_BITS[wrapper], master, f"dut.{escaped(instance)}")
    lanes = re.findall(rf"^\s*{re.escape(lane_module)}\s+(\w+)\s*\(", top_body, re.M)
    for lane in lanes:
        number = re.fullmatch(r"u_lane(\d)", lane)
        if not number:
            fail(f"lane instance {lane} is not named u_lane<i>")
        for master, instance in memory_instances(lane_body):
            wrapper = instance.split(".")[0]
            if wrapper not in LANE_BITS:
                fail(f"{lane_module} holds a macro {instance} that BIST_RESULT does not name")
            add(f"{lane}/{wrapper}", 2 + 4 * int(number.group(1)) + LANE_BITS[wrapper], master,
                f"dut.{lane}.{escaped(instance)}")
    return macros


def testbench(top, ports, macros, stuck):
    inputs = [name for name, (direction, _) in ports.items() if direction == "input" and name not in CLOCKS_NS]
    lines = ["`timescale 1ns/1ps", "module bist_bench;"]
    lines += [f"  logic {name} = 1'b0;" for name in CLOCKS_NS]
    lines += [f"  logic [{ports[name][1] - 1}:0] {name} = '0;" for name in inputs]
    lines += [f"  wire [{size - 1}:0] {name};" for name, (direction, size) in ports.items() if direction == "output"]
    lines += ["  int cycle = 0;", "", f"  {top} dut ("]
    lines += [",\n".join(f"    .{name}({name})" for name in ports), "  );", ""]
    lines += [f"  always #{period / 2} {name} = ~{name};" for name, period in CLOCKS_NS.items()]
    lines += ["  always @(posedge clk) cycle++;", ""]

    # accesses of each macro through its BIST port, from the start on
    lines += ["  logic counting = 1'b0;", "  int reads [0:17];", "  int writes [0:17];", ""]
    for bit, _, path in sorted(macros.values()):
        lines += [f"  always @(posedge {path}.A_BIST_CLK)",
                  f"    if (counting && {path}.A_BIST_EN === 1'b1 && {path}.A_BIST_MEN === 1'b1) begin",
                  f"      if ({path}.A_BIST_WEN === 1'b1) writes[{bit}]++;",
                  f"      else if ({path}.A_BIST_REN === 1'b1) reads[{bit}]++;",
                  "    end"]
    lines.append("")
    if stuck:
        path, bit, value = stuck
        lines += ["  // planted fault", f"  initial force {path}.A_DOUT[{bit}] = 1'b{value};", ""]
    lines.append(f"""  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    int count;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    @(negedge reg_clk);
    reg_req = 1'b1;
    count = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      count++;
      if (count > 100) begin
        $display("STOP no reg_ack for address %02h", address);
        $finish;
      end
    end
    data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge reg_clk);
  endtask

  task automatic tap_scan(input logic capture, input logic [7:0] shift_in, input logic update,
                          output logic [7:0] shift_out);
    @(negedge tck);
    tap_select = 1'b1;
    if (capture) begin
      tap_capture = 1'b1;
      @(negedge tck);
      tap_capture = 1'b0;
    end
    for (int index = 0; index < 8; index++) begin
      tap_shift = 1'b1;
      tap_tdi = shift_in[index];
      shift_out[index] = tap_tdo;
      @(negedge tck);
    end
    tap_shift = 1'b0;
    tap_tdi = 1'b0;
    if (update) begin
      tap_update = 1'b1;
      @(negedge tck);
      tap_update = 1'b0;
    end
    tap_select = 1'b0;
  endtask

  logic [31:0] status;
  logic [31:0] result;
  logic [7:0] captured;
  int start;

  initial begin
    #{RESET_NS};
    tap_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // zero fill
    status = '0;
    while (status[0] !== 1'b1) begin
      register_read(8'h{ADDRESS_STATUS:02x}, status);
      if (cycle > {FILL_LIMIT}) begin
        $display("STOP init_done not set, STATUS %b", status);
        $finish;
      end
    end
    $display("FILL %0d", cycle);

    // bist_start from 0 to 1, scan enable and test mode at 0
    counting = 1'b1;
    tap_scan(1'b0, 8'h04, 1'b1, captured);
    start = cycle;
    captured = '0;
    while (captured[3] !== 1'b1) begin
      tap_scan(1'b1, 8'h04, 1'b0, captured);
      if (cycle - start > {DONE_LIMIT}) begin
        $display("STOP bist_done not captured %0d cycles after the start, capture %b", cycle - start, captured);
        $finish;
      end
    end
    $display("DONE %0d", cycle - start);
    $display("CAPTURE %b", captured);
    register_read(8'h{ADDRESS_STATUS:02x}, status);
    $display("STATUS %b", status);
    register_read(8'h{ADDRESS_BIST_RESULT:02x}, result);
    $display("RESULT %b", result);
    for (int index = 0; index < 18; index++) $display("ACCESS %0d %0d %0d", index, reads[index], writes[index]);
    $finish;
  end
endmodule
""")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Memory BIST of the top with its lanes, started through the test data "
                                     "register and read through the register port, in Icarus with the kit's models.")
    parser.add_argument("--top", default="fdec")
    parser.add_argument("--lane-module", default="fdec_lane")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--stuck", help="MACRO:BIT:VALUE, one read data bit of one macro held at 0 or 1 "
                        "(u_lane2/u_coef1:29:1)")
    parser.add_argument("--expect-fail", action="append", default=[], metavar="MACRO",
                        help="a macro that must fail; without one, every macro must pass")
    parser.add_argument("--work", required=True, help="scratch folder")
    arguments = parser.parse_args()

    for netlist in arguments.netlist:
        if not Path(netlist).is_file():
            fail(f"no netlist {netlist}")
    ports = top_ports(arguments.netlist, arguments.top)
    if not ports:
        fail(f"no module {arguments.top} with port declarations in {' '.join(arguments.netlist)}")
    needed = list(CLOCKS_NS) + ["rst_n", "reg_rst_n", "tap_rst_n", "reg_req", "reg_write", "reg_addr", "reg_ack",
                                "reg_rdata", "tap_select", "tap_capture", "tap_shift", "tap_update", "tap_tdi", "tap_tdo"]
    for name in needed:
        if name not in ports:
            fail(f"{arguments.top} has no port {name}")
    text = "".join(Path(netlist).read_text() for netlist in arguments.netlist)
    macros = find_macros(text, arguments.top, arguments.lane_module)
    if sorted(bit for bit, _, _ in macros.values()) != list(range(18)):
        fail(f"{len(macros)} macros found, not the 18 of BIST_RESULT: {' '.join(sorted(macros))}")

    stuck = None
    if arguments.stuck:
        found = re.fullmatch(r"(\S+):(\d+):([01])", arguments.stuck)
        if not found or found.group(1) not in macros:
            fail(f"--stuck {arguments.stuck} is not MACRO:BIT:VALUE with a macro of {', '.join(sorted(macros))}")
        name, bit, value = found.group(1), int(found.group(2)), found.group(3)
        if bit >= macros[name][1]:
            fail(f"{name} has {macros[name][1]} data bits, no bit {bit}")
        stuck = (macros[name][2], bit, value)
    for name in arguments.expect_fail:
        if name not in macros:
            fail(f"--expect-fail {name} names no macro of {', '.join(sorted(macros))}")
    expected = sum(1 << macros[name][0] for name in arguments.expect_fail)

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "bench.sv").write_text(testbench(arguments.top, ports, macros, stuck))

    # The kit's flops get 100 ps from clock to output in a copy of its models, else a flop clocked
    # through a clock gate or mux samples data that its neighbours already changed in the same step.
    cells = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    models, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);",
                            (cells / "sg13g2_stdcell.v").read_text())
    if count == 0:
        fail("no flop output found in the kit's cell models")
    (work / "cells.v").write_text(models)
    memories = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M)))
    sources = [str(memories / f"{master}.v") for master in masters]
    sources.append(str(memories / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))

    began = time.monotonic()
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "bist_bench", "-o", str(work / "bench.vvp"),
                            str(work / "bench.sv"), str(work / "cells.v"), str(cells / "sg13g2_udp.v"), *sources,
                            *arguments.netlist], capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        fail(f"iverilog failed, see {work / 'build.log'}")
    run = subprocess.run(["vvp", "-n", str((work / "bench.vvp").resolve())], cwd=work, capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    seconds = time.monotonic() - began
    stop = re.search(r"^STOP (.*)$", run.stdout, re.M)
    if stop:
        fail(stop.group(1))
    figures = dict(re.findall(r"^(FILL|DONE|CAPTURE|STATUS|RESULT) (\S+)$", run.stdout, re.M))
    if run.returncode or len(figures) != 5:
        fail(f"the simulation did not finish, see {work / 'run.log'}")

    accesses = {int(bit): (int(reads), int(writes)) for bit, reads, writes in
                re.findall(r"^ACCESS (\d+) (\d+) (\d+)$", run.stdout, re.M)}
    capture = figures["CAPTURE"]
    status = figures["STATUS"]
    result = figures["RESULT"]
    print(f"memory BIST of {arguments.top}: zero fill done by clk cycle {figures['FILL']}, "
          f"bist_done captured {figures['DONE']} cycles after the update, {seconds:.0f} s simulated")
    if stuck:
        print(f"planted: {arguments.stuck.split(':')[0]} read data bit {stuck[1]} stuck at {stuck[2]}")
    print(f"{'macro':<16} {'bit':>3} {'reads':>6} {'writes':>6} {'fail':>4} {'expected':>8} result")
    misses = []
    for name, (bit, _, _) in sorted(macros.items(), key=lambda item: item[1][0]):
        read = result[31 - bit]
        wanted = str(expected >> bit & 1)
        reads, writes = accesses.get(bit, (0, 0))
        verdict = "ok" if read == wanted and reads == writes == MARCH_ACCESSES else "MISS"
        if verdict != "ok":
            misses.append(name)
        print(f"{name:<16} {bit:>3} {reads:>6} {writes:>6} {read:>4} {wanted:>8} {verdict}")

    # the overall flags must agree with the result
    problems = []
    if not re.fullmatch(r"[01]{32}", result) or result[:14] != "0" * 14:
        problems.append(f"BIST_RESULT reads {result}")
    any_fail = "1" if expected else "0"
    if not re.fullmatch(r"000[01]1100", capture) or capture[3] != any_fail:
        problems.append(f"the test data register captures {capture}, expected 000{any_fail}1100")
    if not re.fullmatch(r"[01]{32}", status) or status[-4:] != f"{any_fail}100":
        problems.append(f"STATUS reads {status[-4:]} in bits 3:0, expected {any_fail}100")
    if int(figures["DONE"]) < MARCH_CYCLES:
        problems.append(f"bist_done {figures['DONE']} cycles after the start, March C- needs {MARCH_CYCLES}")
    for problem in problems:
        print(problem)
    if misses:
        fail(f"{len(misses)} of {len(macros)} macros differ from the expectation: {' '.join(misses)}")
    if problems:
        fail(f"{len(problems)} status figures wrong")
    if expected:
        print(f"bist: exactly the expected macros fail: {' '.join(arguments.expect_fail)}")
    else:
        print(f"bist: every one of the {len(macros)} macros passes")


if __name__ == "__main__":
    main()
