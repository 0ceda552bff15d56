source flow/fdec_lane/setup.tcl

# the lane has no test-mode clock path of its own
proc test_mode_pins {} {
  return {}
}

source flow/lib/eco.tcl
