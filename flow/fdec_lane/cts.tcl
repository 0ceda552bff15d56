source flow/fdec_lane/setup.tcl
load_stage placed
source flow/lib/clock_tree.tcl

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

# clock sinks: registers, and the memories' two clock pins each
set registers {}
set memories {}
foreach iterm [clock_sinks $root] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend memories [[$iterm getInst] getName] [clock_item $iterm]
  } else {
    lappend registers [clock_item $iterm]
  }
}
puts "clock sinks: [llength $registers] registers, [dict size $memories] memories"

# registers: leaves and two levels above them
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
set root_buffer [clock_drive $level clkbuf_root]

# One buffer at the pin drives the root, so that the top sees a light clock pin. The registers sit
# five stages below the pin.
set pin_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
set pin_buffer [clock_drive [list $root_buffer] clkbuf_pin \
  [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + [[$block getCoreArea] yMin]}]]]
[lindex $pin_buffer 3] connect $root

# Levels balanced from the root down, then legalized. Leaves stop at sg13g2_buf_4 and the second level
# at sg13g2_buf_8: a larger leaf loads its parent's net, which slows its siblings, and the sizes ran up.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_balance {^clkbuf_l3_[0-9]+$}
clock_balance {^clkbuf_l2_[0-9]+$} sg13g2_buf_8
clock_balance {^clkbuf_leaf_[0-9]+$} sg13g2_buf_4
clock_cells_summary
detailed_placement
estimate_parasitics -placement

# arrival at each group of clock pins at the slow corner
clock_report [list \
  "registers" [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" *] -filter "name == CLK"] \
  "memories" [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "name =~ A*CLK"]]

check_placement -verbose
save_stage cts
