# Clock tree of a routed level: its cells by master with their area, and the slow-corner arrival at
# each group of clock pins, from the extracted parasitics.
# LEVEL, BUILD_DIR (the level's build folder), CORNER (slow, typ or fast)
source flow/$::env(LEVEL)/setup.tcl
read_layouts $::macros $::block_lefs
set corner $::env(CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_$macro_corner.lib
}
if {$::env(LEVEL) eq "fdec"} {
  read_liberty $lane_views/fdec_lane_$corner.lib
}
read_db $build/final.odb
read_spef $build/final_$corner.spef
set mode func
set ::clock_tree_built 1
read_sdc $sdc

# cells of the tree: buffers and inverters on the core clock's nets, and loads that drive nothing
set block [ord::get_db_block]
set tree {}
set sinks {}
set free {}
set gated {}
set pending [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net behind_gate
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match *lgcp* $master]} {
      dict lappend tree $master [$inst getName]
      set gate [expr {$behind_gate || [string match *lgcp* $master]}]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $gate]
        }
      }
    } else {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend sinks $pin
      if {[string match sg13g2_*df* $master]} {
        if {$behind_gate} {
          lappend gated $pin
        } else {
          lappend free $pin
        }
      }
    }
  }
}
set total 0
set total_area 0.0
dict for {master names} $tree {
  set m [[ord::get_db] findMaster $master]
  set area [expr {[llength $names] * [ord::dbu_to_microns [$m getWidth]] * [ord::dbu_to_microns [$m getHeight]]}]
  puts [format "tree_cells %-18s %5d %9.0f um2" $master [llength $names] $area]
  incr total [llength $names]
  set total_area [expr {$total_area + $area}]
}
puts [format "tree_cells total %d, %.0f um2, %d sinks" $total $total_area [llength $sinks]]

# the flow's own summary of arrivals by group; the parasitics are the extracted ones read above
source flow/lib/clock_tree.tcl
set groups [list "registers" $free "gated words" $gated \
  "memories" [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_*" *] -filter "name =~ A*CLK"]]
if {$::env(LEVEL) eq "fdec"} {
  lappend groups "lane pins" [get_pins u_lane*/clk]
}
clock_report $groups
sta::redirect_string_begin
report_clock_latency -clocks clk -include_internal_latency
puts [sta::redirect_string_end]
