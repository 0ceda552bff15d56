source flow/fdec/setup.tcl

# In test mode the register port's flops take clk through their clock mux, so the request and data
# paths from them into the core, crossings in functional mode, become paths of one clock with a hold
# check in scan shift and capture. Hold repair gives them a pass of their own with test mode set.
proc test_mode_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" \
    [get_fanin -to [get_pins u_reg_clock_mux.u_cell/S] -flat -only_cells -trace_arcs all]] -filter "direction == output"]
}

# The compact top's worst hold path, from the stream input ref_q[12], signed off at 0.059988 ns in the
# scan modes with a margin of 0.06 ns, 0.5 ps under its functional figure, so its repair keeps 0.065 ns.
set eco_hold_margin [dict get {standard 0.06 compact 0.065} $outline]

source flow/lib/eco.tcl
