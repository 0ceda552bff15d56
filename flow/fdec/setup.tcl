set design fdec
set sdc constraints/fdec/func.sdc
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}

# outline: standard (the default) or compact, from OUTLINE, each with the lane level of its own outline
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "standard"}]
set lane_level [dict get {standard fdec_lane compact fdec_lane_compact} $outline]

# the lanes are placed from the views of the routed lane
set lane_views $::env(BUILD_DIR)/../$lane_level/views
set block_lefs [list $lane_views/fdec_lane.lef]
set block_libs [list slow $lane_views/fdec_lane_slow.lib fast $lane_views/fdec_lane_fast.lib typ $lane_views/fdec_lane_typ.lib]

source flow/lib/flow.tcl
source flow/fdec/outline_$outline.tcl

# signal routing; TopMetal2 carries the supply alone
set signal_layers Metal2-TopMetal1
