source flow/fdec_lane/setup.tcl

load_stage cts
report_stage cts

# Scan enable is left free here, so that the shift paths from flop to flop along a chain get hold
# repair too. The sign-off holds it low or high by case analysis in each mode.
set scan_enable [scan_enable_pin]
unset_case_analysis $scan_enable

# Setup with a margin of 0.45 ns, although the placement estimate with its wires scaled to the corner
# reads the worst endpoints within 0.05 ns of the extracted layout. The shared multiplier's path stops
# repair short of any margin (-0.05 ns here), so the margin only sets how many paths near it are
# repaired: with 0.25 ns the lane signed off at +0.007 ns, with 0.45 ns at +0.070 ns.
repair_timing -setup -setup_margin 0.45 -repair_tns 100 -verbose
puts "rebuffer chains taken out: [remove_rebuffer_chains] cells"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.45 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone" -verbose
write_db $build/pre_hold.odb

# hold at both corners, with 0.15 ns kept, of which extraction took 0.07 ns
repair_timing -hold -hold_margin 0.15 -verbose
detailed_placement

# Slew and capacitance with 30% kept for the extracted layout: the SRAMs' read data outputs drive at
# most 64 fF and their inputs take at most 0.595 ns, and the sign-off read both over on nets that
# the estimate had under. Setup lost in legalization is taken back by sizing.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.3 -sequence "sizeup,swap" -verbose

# arrival of each gated group against the free registers, before sizing recovery
clock_gated_table $build/repair_gated.rpt

# Sizing recovery down to the outline's floor of setup slack with placement parasitics (0.22 ns in the
# standard outline, about 0.10 ns on the extracted layout with the scatter of single paths). Hold is
# repaired again with the stage's margin, because a smaller cell can speed a path up.
source flow/lib/recovery.tcl
sizing_recovery $recovery_floor
repair_design -slew_margin 30 -cap_margin 30
repair_timing -hold -hold_margin 0.15 -verbose

# Cloned gates take their tied inputs along, so a tie can pass eight loads again (13 in the first
# compact lane): the ties are split once more.
split_tie_nets $tie_reach
detailed_placement
check_placement -verbose

set_case_analysis 0 $scan_enable
estimate_parasitics -placement
report_stage repair
save_stage repair
