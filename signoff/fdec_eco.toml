include = "signoff/fdec.limits.toml"
design = "build/eco/design.json"
patience = 8

[vars]
build = "build"

[files]
synth = "$build/eco/fdec/synth.v"
odb = "$build/eco/fdec/final.odb"
gds = "$build/eco/fdec/final.gds"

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

# scan ports: the tester's 16 ns each way in shift; in the other modes the SDC's 20 ns set_max_delay
# stands in for the stream budgets below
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

# register port on clk through its clock mux in test mode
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

# Crossings as in release 1.0. The ADAPT register, the frozen flags and the bin data select are all
# loaded on clk, the register bank's write through the register port's synchronized request.

# register port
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

# memory BIST start, done and fail
[[crossing]]
scheme = "synchroniser"
from = ["bist_start_tck_reg", "bist_done_reg", "bist_fail_any_reg"]
reason = "levels, each held until the BIST run or the next reset ends"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "scan_shift", "mbist"]
reason = "asynchronous reset inputs"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["scan_capture"]
reason = "reset synchronizers bypassed in test mode; the tester changes the resets with the clocks stopped"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func", "scan_capture", "mbist"]
reason = "scan inputs are only shifted in, in scan shift mode, where they are timed on clk"

# each lane counts with the power of its own sign-off run at its workload
[power]
workload = "test=workload"
macro_mw.fdec_lane = 22.95

# The ECO starts from the signed-off release 1.0 top. Cells that the patch removes, the fill it
# replaces, and the new registers with their clock leaf buffers are still to be listed in except, as
# the check prints them, once the patched top is routed; reason then says why each group changed.
[frozen]
start = "$build/fdec/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO sweeps the logic that the patch leaves without loads (the old cones of the changed registers, listed by flow/eco/fdec.tcl in eco_removed.txt), its 14 new registers are new clock sinks, and their leaves are new sg13g2_buf_2 buffers on second-level buffers with a free output; fill is taken out and placed again around the new cells"
except = [
  # removed cells, written by flow/eco/except_list.py from the ECO's eco_removed.txt
  "_34013_", "_34014_", "_34015_", "_34017_", "_34033_", "_34034_", "_34048_", "_34049_",
  "_34147_", "_34150_", "_34151_", "_34152_", "_50816_", "_50817_", "_50818_", "_50820_",
  "_50821_", "_50822_", "_50823_", "_50825_", "_50834_", "_51460_", "_51461_", "_51464_",
  "_51465_", "_51466_", "_51467_", "_51468_", "_59747_", "_59748_", "_65130_", "_65131_",
  "_65132_", "_65133_", "_65134_", "_65135_", "_65136_", "_65138_", "_65139_", "_65140_",
  "_65142_", "_65143_", "_65144_", "_65145_", "_65146_", "_65147_", "_65148_", "_65149_",
  "_65150_", "_65151_", "_65152_", "_65153_", "_65154_", "_65155_", "_65156_", "_65157_",
  "_65158_", "_65159_", "_65160_", "_65161_", "_65162_", "_65163_", "_65164_", "_65165_",
  "_65166_", "_65167_", "_65168_", "_65169_", "_65170_", "_65171_", "_65172_", "_65173_",
  "_65174_", "_65175_", "_65177_", "_65178_", "_65179_", "_65180_", "_65181_", "load_slew13517",
  "place6936", "place6942", "place6946", "place7038", "place9861", "place9862", "place9878", "place9880",
  "place9881", "place9882", "wire13481", "wire13561", "wire13563", "wire13564", "wire13565",
  # new clock sinks and their leaves
  "adapt*_reg", "u_scheduler.context_frozen*_reg", "bin_data_pass_reg", "tail_write_data*17*_reg",
  "tail_write_data*35*_reg", "clkbuf_eco_leaf_*",
]

# Size of the ECO, fixed from the two netlists before it runs (flow/eco/cones.py): the cones hold
# 510 cells and 14 registers, so at most 1,048 cells are added, and their pins and the old nets of
# the 116 changed endpoints make 869 nets, so at most twice that, 1,738, are routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1048

[[goal]]
figure = "nets_rerouted"
max = 1738
