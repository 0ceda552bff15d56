source flow/fdec/setup.tcl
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
puts "clock sinks: [llength $registers] registers, [llength $gates] word gates, [llength $lanes] lanes,\
  [dict size $sample_buffers] sample buffers"

# Gated reorder-buffer words
# A word's registers spread over up to 360 um beside their readers, and the gate is a single-strength
# cell, so it drives one buffer beside it, which drives the word's leaves. Gate and driver then stand
# where a third- and a second-level buffer stand on a free branch, and both kinds of register sit
# five stages below the hub.
set gate_inputs {}
set index 0
foreach gate_pin $gates {
  set gated [[[$gate_pin getInst] findITerm GCLK] getNet]
  set words [lmap iterm [clock_sinks $gated] {clock_item $iterm}]
  set leaves [clock_level $words clkbuf_word${index}_leaf]
  set driver [clock_drive $leaves clkbuf_word$index]
  [lindex $driver 3] connect $gated
  lappend gate_inputs [clock_item $gate_pin]
  incr index
}

# free registers: leaves, two levels above them, then the gates join for two more
set level [clock_level $registers clkbuf_leaf]
set level [clock_level $level clkbuf_l2]
set level [clock_level $level clkbuf_l3]
set level [clock_level [concat $level $gate_inputs] clkbuf_l4]
set level [clock_level $level clkbuf_l5]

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
clock_balance {^clkbuf_l5_[0-9]+$}
clock_balance {^clkbuf_l4_[0-9]+$}
clock_balance {^clkbuf_l3_[0-9]+$|\.u_gate\.}
clock_balance {^clkbuf_(l2_|word)[0-9]+$} sg13g2_buf_8
clock_balance {^clkbuf_(leaf_|word[0-9]+_leaf_)[0-9]+$} sg13g2_buf_4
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


# arrival at each group of clock pins at the slow corner
set gated_pins {}
foreach gate_pin $gates {
  foreach iterm [clock_sinks [[[$gate_pin getInst] findITerm GCLK] getNet]] {
    foreach leaf_pin [clock_sinks [[[$iterm getInst] findITerm X] getNet]] {
      foreach word_pin [clock_sinks [[[$leaf_pin getInst] findITerm X] getNet]] {
        lappend gated_pins [get_pins [[$word_pin getInst] getName]/[[$word_pin getMTerm] getName]]
      }
    }
  }
}
clock_report [list \
  "all registers" [all_registers -clock clk -clock_pins -edge_triggered] \
  "gated words" $gated_pins \
  "lane pins" [get_pins u_lane*/clk] \
  "sample buffers" [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*"] -filter "name =~ A*CLK"]]

detailed_placement
check_placement -verbose
save_stage cts
