include = "signoff/fdec.limits.toml"
design = "designs/fdec.json"
patience = 8

[vars]
build = "build"

[files]
synth = "$build/fdec/synth.v"
odb = "$build/fdec/final.odb"
gds = "$build/fdec/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "fdec_lane"
lef = "$build/fdec_lane/views/fdec_lane.lef"
gds = "$build/fdec_lane/final.gds"
lib = { slow = "$build/fdec_lane/views/fdec_lane_slow.lib", typical = "$build/fdec_lane/views/fdec_lane_typ.lib", fast = "$build/fdec_lane/views/fdec_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fdec/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fdec/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/fdec/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fdec/mbist.sdc"]

# scan ports: the tester's 16 ns each way in shift; in the other modes the tester neither drives nor
# samples them, and the SDC bounds them by a 20 ns set_max_delay, which the sign-off takes in place of
# the stream budgets below
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.7]

# streams in scan shift keep their functional budgets on the 40 ns clock
[[timing.port]]
name = ["ref_*", "rcv_*", "res_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.7]

# in test mode the register port runs on clk through its clock mux, with the stream budgets
[[timing.port]]
name = "reg_*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.7]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0 }
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the scan flops' scan enable low, which the test data register drives from its own flop and not from a port"

# register port: level request and acknowledge, with address, write data and read data held while they
# cross
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_reg", "u_reg_port.acknowledge_reg"]
reason = "request and acknowledge are levels, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write_reg", "u_reg_port.held_address[*]_reg", "u_reg_port.held_write_data[*]_reg"]
reason = "held in reg_clk flops from the request until the acknowledge; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data[*]_reg"]
reason = "held in the core from the acknowledge until the next request; reg_rdata loads it on the synchronized acknowledge"

# memory BIST start from the test data register, done and fail back to it
[[crossing]]
scheme = "synchroniser"
from = ["bist_start_tck_reg", "bist_done_reg"]
reason = "levels, each held until the BIST run or the next reset ends"

[[crossing]]
scheme = "qualified"
from = ["bist_fail_any_reg"]
reason = "final no later than bist_done and held with it until the next reset; the test data register takes it at the first tck edge after the synchronized done rises"

# resets: asserted at once, released through two-stage synchronizers in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "scan_shift", "mbist"]
reason = "asynchronous reset inputs"

# In scan capture test mode bypasses every reset synchronizer, so that the tester drives the flops'
# resets from the pins. It changes them only while the clocks are stopped.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["scan_capture"]
reason = "reset synchronizers bypassed in test mode; the tester changes the resets with the clocks stopped"

# the lanes' first scan flops take the scan inputs only with scan enable high, in shift mode
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func", "scan_capture", "mbist"]
reason = "scan inputs are only shifted in, in scan shift mode, where they are timed on clk"

# The lanes' timing views carry no power, so each lane adds the power of its own sign-off run at its
# workload (19.95 mW at 150 MHz), which the drop analysis draws through the lane's pins.
[power]
workload = "test=workload"
macro_mw.fdec_lane = 19.95

# BIST at the top's pins, with bist_done and bist_fail sampled in each cycle around the end of the march
# while a fault waits for a lane's last read, a stuck bit in each of the 18 macros, and resets in a march
# and in the zero fill; rst_n asserted 5 ns after reg_ack rises for a SCRATCH write still held; and STATUS
# read at every clk edge around the end of BIST with such a late fault
[[extra_bench]]
top = "fdec_extra_tb"
files = ["tb/fdec_extra_tb.sv"]
plusargs = ["+test=bist_end", "+test=bist_result", "+test=reset_ack", "+test=bist_status"]

# power at the workload at most 169.9 mW at 150 MHz: release 1.2's 152.9 mW at 135 MHz scaled by
# 150/135, the same energy a pair-block
[[goal]]
figure = "power_mw"
max = 169.9
