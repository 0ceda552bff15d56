source flow/fdec/setup.tcl

# the sample buffers' clock 1.2 ns ahead in the tree builder's eyes (write_lead_views); the lanes'
# views give their own trees' latency, so that the builder clocks their pins that much earlier
load_stage placed [write_lead_views 1.2]

# clock tree, built as in a lane
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -no_obstruction_aware -apply_ndr none -repair_clock_nets
detailed_placement
estimate_parasitics -placement

# register port's clock in test mode
# In test mode the register port's flops take clk through their clock mux, and the tree builder
# feeds the mux at the core registers' latency, so those flops ran 2 ns behind the core at the slow
# corner and missed hold by 1 ns on every path into them. The mux's clk input is moved to the tree
# buffer whose output leads the core registers by the delay from the mux to the port's flops, through
# a buffer of its own beside the mux. Functional mode, where the mux passes reg_clk, is unchanged.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
set core [mean_arrival [all_registers -clock clk -clock_pins -edge_triggered]]
set behind [expr {[mean_arrival [all_registers -clock reg_clk -clock_pins -edge_triggered]] \
  - [get_property [get_pins u_reg_clock_mux.u_cell/A0] arrival_max_rise]}]
set target [expr {$core - $behind}]

set block [ord::get_db_block]
set mux [$block findInst u_reg_clock_mux.u_cell]
lassign [[$mux findITerm A1] getAvgXY] found mux_x mux_y
set best ""
set best_cost 1e9
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_.*_(clk|clk_regs)$} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  lassign [$output getAvgXY] found x y
  set distance [ord::dbu_to_microns [expr {abs($x - $mux_x) + abs($y - $mux_y)}]]
  set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
  set cost [expr {abs($arrival + 0.15 - $target) + 0.0005 * $distance}]
  if {$distance < 600.0 && $cost < $best_cost} {
    set best $output
    set best_cost $cost
  }
}
set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_register_port]
set tap_net [odb::dbNet_create $block clknet_register_port]
$tap_net setSigType CLOCK
[$tap findITerm A] connect [$best getNet]
[$tap findITerm X] connect $tap_net
[$mux findITerm A1] disconnect
[$mux findITerm A1] connect $tap_net
$tap setLocation $mux_x $mux_y
$tap setPlacementStatus PLACED
puts [format "register port clock taken from %s, target %.3f ns, core %.3f ns, mux to flops %.3f ns" \
  [[$best getInst] getName] $target $core $behind]

detailed_placement
check_placement -verbose
report_cts -out_file $build/cts.cts
save_stage cts
