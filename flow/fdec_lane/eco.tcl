source flow/fdec_lane/setup.tcl

# the lane has no test-mode clock path of its own
proc eco_hold_passes {} {
}

source flow/lib/eco.tcl
