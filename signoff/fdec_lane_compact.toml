include = "signoff/fdec_lane_compact.limits.toml"
design = "designs/fdec_lane.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/fdec_lane_compact/synth.v"
odb = "$build/fdec_lane_compact/final.odb"
gds = "$build/fdec_lane_compact/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fdec_lane/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fdec_lane/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/fdec_lane/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fdec_lane/mbist.sdc"]

# lane boundary: registered on both sides, budgets derived in the specification (Lane port budgets)
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan enable and test mode low"

# the lane's own bench: exact fill and BIST timing, latencies and arithmetic corners at the lane's pins
[[extra_bench]]
top = "fdec_lane_tb"
files = ["tb/fdec_lane_tb.sv"]
plusargs = ["+test=traffic +lane=0 +seed=1", "+test=traffic +lane=2 +seed=2", "+test=traffic +lane=1 +seed=3", "+test=bist"]

# the plan gives every lane a test_mode pin; the lane itself has no reset synchronizer, clock mux or
# test point for it to drive, since its reset comes already bypassed from the top
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane boundary carries test_mode as the plan lists it, and nothing inside the lane needs it"

# BIST starts in each phase of the zero fill, fail bits of each macro, bins that keep arriving through the
# fill after a reset in traffic, and resets with the clock stopped
[[extra_bench]]
top = "fdec_lane_extra_tb"
files = ["tb/fdec_lane_extra_tb.sv"]
plusargs = ["+test=bist_start", "+test=bist_faults", "+test=fill_traffic", "+test=reset_stopped"]

# the plan gives every lane a test_mode pin; the lane itself has no reset synchronizer, clock mux or
# test point for it to drive, since its reset comes already bypassed from the top
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane boundary carries test_mode as the plan lists it, and nothing inside the lane needs it"
