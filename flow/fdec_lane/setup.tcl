set design fdec_lane
set sdc constraints/fdec_lane/func.sdc
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_lefs {}
set block_libs {}

source flow/lib/flow.tcl

# outline: standard (the default) or compact, from OUTLINE; its file sets the core, the macro
# arrangement and the spare grid
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "standard"}]
source flow/fdec_lane/outline_$outline.tcl

# signal routing; the supply uses Metal1, Metal5 and TopMetal1
set signal_layers Metal2-Metal5
