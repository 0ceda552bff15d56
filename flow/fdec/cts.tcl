source flow/fdec/setup.tcl

# the typical corner too, where the clock slew limit binds
set timing_corners {slow fast typ}
load_stage placed
source flow/lib/clock_tree.tcl

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

# core clock sinks by kind; the register port's clock mux stays on the root for its own tap below
set registers {}
set gates {}
set lanes {}
set sample_buffers {}
foreach iterm [clock_sinks $root] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "fdec_lane"} {
    lappend lanes [clock_item $iterm]
  } elseif {[$master isBlock]} {
    dict lappend sample_buffers [[$iterm getInst] getName] [clock_item $iterm]
  } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
    lappend gates $iterm
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    lappend registers [clock_item $iterm]
  }
}
puts "clock sinks: [llength $registers] registers, [llength $gates] clock gates, [llength $lanes] lanes,\
  [dict size $sample_buffers] sample buffers"

# Gated groups
# The gate is a single-strength cell, so it drives one buffer beside it, which drives the group's
# leaves. A group of up to eight leaves (the reorder-buffer words among them) then has its gate where
# a third-level buffer stands on a free branch, and a larger one, with a level of its own under the
# driver, has its gate where a fourth-level buffer stands, so that every register sits five stages
# below the hub.
set small_gate_inputs {}
set large_gate_inputs {}
set large_gates {}
set index 0
foreach gate_pin $gates {
  set gated [[[$gate_pin getInst] findITerm GCLK] getNet]
  lassign [[[$gate_pin getInst] findITerm GCLK] getAvgXY] found gate_x gate_y
  set members [lmap iterm [clock_sinks $gated] {clock_item $iterm}]
  set leaves [clock_level $members clkbuf_word${index}_leaf]
  if {[llength $leaves] <= $clock_fanout} {
    set driver [clock_drive $leaves clkbuf_word$index [list $gate_x $gate_y]]
    lappend small_gate_inputs [clock_item $gate_pin]
  } else {
    set branches [clock_level $leaves clkbuf_word${index}_l2]
    if {[llength $branches] > $clock_fanout} {
      error "gate [[$gate_pin getInst] getName] has [llength $members] registers, more than two levels take"
    }
    set driver [clock_drive $branches clkbuf_word${index}_driver [list $gate_x $gate_y]]
    lappend large_gate_inputs [clock_item $gate_pin]
    lappend large_gates [[$gate_pin getInst] getName]
  }
  [lindex $driver 3] connect $gated
  incr index
}
puts "gated groups: [llength $small_gate_inputs] under third-level places, [llength $large_gate_inputs] under fourth-level places"

# free registers: leaves, two levels above them, then the gates join at their levels
set level [clock_level $registers clkbuf_leaf]
set level [clock_level $level clkbuf_l2]
set level [clock_level $level clkbuf_l3]
set level [clock_level [concat $level $small_gate_inputs] clkbuf_l4]
set level [clock_level [concat $level $large_gate_inputs] clkbuf_l5]

# Lanes, a branch for each pair facing the spine, taken from the trunk. A lane has five stages from
# its pin to its registers, so that with the branch they sit six stages below the trunk, as the top's
# registers do.
set spine_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set north {}
set south {}
foreach lane $lanes {
  if {[lindex $lane 1] > $spine_middle} {
    lappend north $lane
  } else {
    lappend south $lane
  }
}
set lane_branches [list [clock_drive $north clkbuf_lanes_north] [clock_drive $south clkbuf_lanes_south]]

# sample buffers, a branch for each macro beside the hub, so that their clock leads the registers by
# four stages
set branches {}
set index 0
dict for {name pins} $sample_buffers {
  lappend branches [clock_drive $pins clkbuf_sample$index]
  incr index
}

# hub, and the trunk buffer at the spine's north edge where the channel from the clock pin opens
set hub [clock_drive [concat $level $branches] clkbuf_hub]
set channel_x [expr {([[[find_macro fdec_lane u_lane0] getBBox] xMax] + [[[find_macro fdec_lane u_lane1] getBBox] xMin]) / 2}]
set spine_top [[[find_macro fdec_lane u_lane0] getBBox] yMin]
set trunk [clock_drive [concat [list $hub] $lane_branches] clkbuf_trunk [list $channel_x [expr {$spine_top - 5000}]]]
[lindex $trunk 3] connect $root

# Levels balanced from the hub down, the gates and word drivers with the levels whose place they take,
# then legalized. Leaves stop at sg13g2_buf_4 and the second level at sg13g2_buf_8, as in a lane.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_slew_repair {^clkbuf_}
clock_balance {^clkbuf_l5_[0-9]+$}
clock_balance {^clkbuf_l4_[0-9]+$} sg13g2_buf_16 0.03 $large_gates
clock_balance {^clkbuf_(l3_[0-9]+|word[0-9]+_driver)$|\.u_gate[^.]*\.u_cell$}
clock_balance {^clkbuf_(l2_|word)[0-9]+$|^clkbuf_word[0-9]+_l2_[0-9]+$} sg13g2_buf_8
clock_balance {^clkbuf_(leaf_|word[0-9]+_leaf_)[0-9]+$} sg13g2_buf_4
clock_align_gated
clock_slew_repair {^clkbuf_} 2
clock_cells_summary
detailed_placement
estimate_parasitics -placement

# The register port's clock behind its mux, and the test clock, have trees of their own.
clock_subtree [[[$block findInst u_reg_clock_mux.u_cell] findITerm X] getNet] clkbuf_register_clock
clock_subtree [[$block findBTerm tck] getNet] clkbuf_test_clock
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
  if {![regexp {^clkbuf_(hub|l[2-5]_[0-9]+)$} [$inst getName]]} {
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


# arrival at each group of clock pins at the slow corner, and of each gated group against the free
# registers at the slow and fast corners
clock_report [list \
  "all registers" [all_registers -clock clk -clock_pins -edge_triggered] \
  "lane pins" [get_pins u_lane*/clk] \
  "sample buffers" [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*"] -filter "name =~ A*CLK"]]
clock_gated_table $build/cts_gated.rpt

detailed_placement
check_placement -verbose
save_stage cts
