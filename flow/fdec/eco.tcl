source flow/fdec/setup.tcl

# In test mode the register port's flops take clk through their clock mux, so the request and data
# paths from them into the core, crossings in functional mode, become paths of one clock with a hold
# check in scan shift and capture. Hold repair gives them a pass of their own with test mode set.
proc test_mode_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" \
    [get_fanin -to [get_pins u_reg_clock_mux.u_cell/S] -flat -only_cells -trace_arcs all]] -filter "direction == output"]
}

source flow/lib/eco.tcl
