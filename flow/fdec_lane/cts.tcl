source flow/fdec_lane/setup.tcl

# the typical corner too, where the clock slew limit binds
set timing_corners {slow fast typ}
load_stage placed
source flow/lib/clock_tree.tcl

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

# clock sinks: registers, clock gates, and the memories' two clock pins each
set registers {}
set gates {}
set memories {}
foreach iterm [clock_sinks $root] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    dict lappend memories [[$iterm getInst] getName] [clock_item $iterm]
  } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers [clock_item $iterm]
  }
}
puts "clock sinks: [llength $registers] registers, [llength $gates] clock gates, [dict size $memories] memories"

# Gated groups. The single-strength gate drives one buffer beside it, which drives up to eight leaves,
# so that the gate stands where a third-level buffer stands on a free branch.
set gate_inputs {}
set index 0
foreach gate_pin $gates {
  set gated [[[$gate_pin getInst] findITerm GCLK] getNet]
  lassign [[[$gate_pin getInst] findITerm GCLK] getAvgXY] found gate_x gate_y
  set leaves [clock_level [lmap iterm [clock_sinks $gated] {clock_item $iterm}] clkbuf_word${index}_leaf]
  if {[llength $leaves] > $clock_fanout} {
    error "gate [[$gate_pin getInst] getName] has more than [expr {$clock_fanout * $clock_fanout}] registers"
  }
  set driver [clock_drive $leaves clkbuf_word$index [list $gate_x $gate_y]]
  [lindex $driver 3] connect $gated
  lappend gate_inputs [clock_item $gate_pin]
  incr index
}

# free registers: leaves and two levels above them
set level [clock_level $registers clkbuf_leaf]
set level [clock_level $level clkbuf_l2]
set level [clock_level $level clkbuf_l3]

# Memories, a branch each beside the third level under the root. Their read paths bind, so their
# clock leads the registers by two stages.
set index 0
dict for {name pins} $memories {
  lappend level [clock_drive $pins clkbuf_memory$index]
  incr index
}

# Roots of up to eight third-level buffers, gates and memory branches each. One buffer at the pin
# drives them, so that the top sees a light clock pin, and the registers sit five stages below the pin.
set roots [clock_level [concat $level $gate_inputs] clkbuf_root]
set pin_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
set pin_buffer [clock_drive $roots clkbuf_pin \
  [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + [[$block getCoreArea] yMin]}]]]
[lindex $pin_buffer 3] connect $root

# Levels balanced from the root down, then legalized. Leaves stop at sg13g2_buf_4 and the second level
# at sg13g2_buf_8: a larger leaf loads its parent's net, which slows its siblings, and the sizes ran up.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_slew_repair {^clkbuf_}
clock_balance {^clkbuf_root(_[0-9]+)?$}
clock_balance {^clkbuf_l3_[0-9]+$|\.u_gate[^.]*\.u_cell$}
clock_balance {^clkbuf_(l2_|word)[0-9]+$} sg13g2_buf_8
clock_balance {^clkbuf_(leaf_|word[0-9]+_leaf_)[0-9]+$} sg13g2_buf_4
clock_align_gated
clock_slew_repair {^clkbuf_} 2
clock_cells_summary
detailed_placement
estimate_parasitics -placement

# arrival at each group of clock pins at the slow corner, and of each gated group against the free
# registers at the slow and fast corners
clock_report [list \
  "registers" [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" *] -filter "name == CLK"] \
  "memories" [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "name =~ A*CLK"]]
clock_gated_table $build/cts_gated.rpt

check_placement -verbose
save_stage cts
