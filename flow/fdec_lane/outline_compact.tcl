# Compact outline of fdec_lane, release 2.1 on: a derivative for a smaller die, which departs from the
# Statement of Work's outline (lanes at 52%) by design; the standard outline keeps meeting it.
#
# The core holds release 2.0's routed content at 65%, 1.4 wide to 1 high, in whole sites and rows, by
# the rule that sized the standard outline at release 1.1 (outline_core): 297,371 um2 of cells and
# 305,730 um2 of macros (the release 2.0 record, runs/2026-12-26-release-2.0.rst) give 1140.00 x
# 816.48 um, and with the margins a die of 1149.60 x 824.04 um (947,316 um2).
set content_um2 [expr {297371.0 + 305730.0}]
set utilization 0.65
lassign [outline_core $content_um2 $utilization 1.4 0.0] core_width core_height
set margin_x 4.80
set margin_y 3.78

# At 1140 um the coefficient row (1,233 um with halos) fits no edge, so the macros stand in a
# pinwheel, each from its own corner with its pins (on the bottom edge in N) facing the lane logic:
# u_coef0 turned on the west edge from the south-west corner facing east, u_coef1 on the south edge
# east of u_coef0's halo flipped to face north, u_hist on the north edge from the north-west corner
# facing south, and u_grad turned on the east edge from the north-east corner facing west. No two
# halos overlap, and the south-east corner (about 365 x 199 um) stays free for the pins and the
# multiplier's boundary registers. place_instance rounds down to the site and row grid, so the
# lengths that must not shrink are rounded up to whole sites first.
proc place_lane_macros {coef0 coef1 hist grad} {
  set core [ord::get_db_core]
  set core_width [expr {[ord::dbu_to_microns [$core dx]]}]
  set core_height [expr {[ord::dbu_to_microns [$core dy]]}]
  set macro_height 118.78
  set coef_width 596.48
  set halo 20.0
  set coef1_x [expr {ceil(($macro_height + 2 * $halo) / 0.48) * 0.48 + 0.001}]
  place_instance $coef0 0 0 R90
  place_instance $coef1 $coef1_x 0 MX
  place_instance $hist 0 [expr {$core_height - $macro_height}] R0
  place_instance $grad [expr {$core_width - $macro_height}] [expr {$core_height - $coef_width}] R270
}

# the pinwheel leaves no channel between two macros that needs a blockage
proc block_lane_channels {coef0 coef1 hist grad} {
}

# spare groups on a 170 um grid, which gives the 21 groups of the RTL points within 150 um of every row
set spare_pitch 170.0

# Sizing recovery stops at 0.40 ns of setup slack by the placement estimate. The denser lane's routes
# detour more, and the first routed compact lane read up to 0.29 ns worse extracted than estimated
# (read_im[0], +0.206 ns at the repair stage, -0.083 ns routed) where the standard lane reads 0.005 ns.
set recovery_floor 0.40

# A tie's loads go in groups of eight within 150 um of the group's first. The compact lane's turned
# macros put tied pins of u_coef0 and u_grad in one band, and their tie spanned the lane, took
# five antenna diodes and counted 13 inputs.
set tie_reach 150.0
