set design fdec
set sdc constraints/fdec/func.sdc
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist}

# the lanes are placed from the views of the placed lane
set lane_views $::env(BUILD_DIR)/../fdec_lane/views
set block_lefs [list $lane_views/fdec_lane.lef]
set block_libs [list slow $lane_views/fdec_lane_slow.lib fast $lane_views/fdec_lane_fast.lib typ $lane_views/fdec_lane_typ.lib]

source flow/lib/flow.tcl

# signal routing; TopMetal2 carries the supply alone
set signal_layers Metal2-TopMetal1
