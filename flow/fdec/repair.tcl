source flow/fdec/setup.tcl

load_stage cts
report_stage cts

# Scan enable is left free here, so that the shift paths from flop to flop along a chain get hold
# repair too. The sign-off holds it low or high by case analysis in each mode.
set scan_enable [scan_enable_pin]
unset_case_analysis $scan_enable

# A slew limit of 0.6 ns for the flow alone, under the kit's 2.5 ns. The reorder buffers' select nets
# run side by side across their flop arrays, and extraction gave them twice the estimated capacitance:
# an sg13g2_buf_1 that drove 0.14 pF at 0.71 ns by the estimate drove 0.25 pF at 1.30 ns once routed.
# Slew and capacitance keep 30% besides, for the SRAMs' own pin limits.
set_max_transition 0.6 [current_design]

# Test mode, held by case analysis, is a constant to repair, which then leaves its long net to the reset
# bypasses and the register clock mux alone: the extracted layout of the first 150 MHz build read
# 2.56 ns of slew at their select pins, over the kit's 2.507 ns.
set test_mode [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" \
  [get_fanin -to [get_pins u_reg_clock_mux.u_cell/S] -flat -only_cells -trace_arcs all]] -filter "direction == output"]
unset_case_analysis $test_mode
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 $test_mode

# Setup with a margin of 0.25 ns. With its wires scaled to the corner, the placement estimate read
# release 1.2's worst endpoints within 0.05 ns of the extracted layout, and single paths up to 0.2 ns
# better.
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -verbose
puts "rebuffer chains taken out: [remove_rebuffer_chains] cells"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone" -verbose
write_db $build/pre_hold.odb

# Hold at both corners. The chains' shift paths run between neighbouring flops, and with the lane's
# 0.15 ns margin 3,316 hold buffers went into the spine, whose legalization cost 2.7 ns of setup.
repair_timing -hold -hold_margin 0.08 -verbose
detailed_placement

# Legalizing the hold buffers stretches the nets of the reorder buffers' read multiplexers: slew and
# setup are repaired once more in full, chains taken out again, and hold touched up.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.1 -verbose
puts "rebuffer chains taken out: [remove_rebuffer_chains] cells"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# arrival of each gated group against the free registers, before sizing recovery
clock_gated_table $build/repair_gated.rpt

# Sizing recovery down to 0.40 ns of setup slack with placement parasitics, about 0.12 ns at sign-off.
# The estimate read release 1.3's top 0.28 ns better than its sign-off, mostly on the twiddle
# multipliers' paths, and a build that recovered to 0.22 ns here was extracted at +0.006 ns. Hold is
# repaired again with the stage's margin, because a smaller cell can speed a path up.
source flow/lib/recovery.tcl
sizing_recovery 0.40
repair_design -slew_margin 30 -cap_margin 30
repair_timing -hold -hold_margin 0.05 -verbose

# Cloned gates take their tied inputs along, so a tie can pass eight loads again (13 in the first
# compact lane): the ties are split once more.
split_tie_nets $tie_reach
detailed_placement
check_placement -verbose

set_case_analysis 0 $scan_enable
estimate_parasitics -placement
report_stage repair
save_stage repair
