source flow/fdec/setup.tcl

# In test mode the register port's flops take clk through their clock mux, so the request and data
# paths from them into the core, crossings in functional mode, become paths of one clock with a hold
# check in scan shift and capture. They get their own pass with test mode set.
proc eco_hold_passes {} {
  set test_mode [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" \
    [get_fanin -to [get_pins u_reg_clock_mux.u_cell/S] -flat -only_cells -trace_arcs all]] -filter "direction == output"]
  set_case_analysis 1 $test_mode
  repair_timing -hold -hold_margin 0.06 -verbose
  set_case_analysis 0 $test_mode
}

source flow/lib/eco.tcl
