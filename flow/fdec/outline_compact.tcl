# Compact outline of fdec, release 2.1 on: a derivative for a smaller die, which departs from the
# Statement of Work's outline by design; the standard outline keeps meeting it.
#
# The spine holds release 2.0's routed top cells (992,564 um2) and its two 256x64 macros (186,360 um2)
# at 65% over the core's width, in whole rows: 778.68 um over the 2329.44 um core of two compact lanes
# and their channel, for a die of 2389.92 x 2517.48 um (6,016,576 um2).
proc spine_height {core_width} {
  set content [expr {992564.0 + 186360.0}]
  return [format %.2f [expr {ceil($content / 0.65 / $core_width / 3.78 - 1e-9) * 3.78}]]
}

# Pins of the standard table on the same edges, each keeping its distance from the middle of its edge,
# so that the clock stays at the channel between the north lanes and the streams at the spine's ends.
# The standard die is 2634.72 x 2736.72 um, and both shifts are whole tracks (255 on Metal4, 261 on
# Metal3).
proc place_top_pins {} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set standard_width 2634.72
  set standard_height 2736.72
  set shift_x [expr {($width - $standard_width) / 2.0}]
  set shift_y [expr {($height - $standard_height) / 2.0}]
  set table [open flow/fdec/pins.tcl]
  set placed 0
  foreach line [split [read $table] "\n"] {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\} -placed_status$} \
      $line -> name layer x y size_x size_y]} {
      if {[string trim $line] ne "" && ![string match "#*" $line]} {
        error "place_top_pins: unread line in flow/fdec/pins.tcl: $line"
      }
      continue
    }
    if {$x < 1.0} {
      set y [expr {$y + $shift_y}]
    } elseif {$x > $standard_width - 1.0} {
      set x [expr {$x + 2.0 * $shift_x}]
      set y [expr {$y + $shift_y}]
    } elseif {$y < 1.0} {
      set x [expr {$x + $shift_x}]
    } elseif {$y > $standard_height - 1.0} {
      set x [expr {$x + $shift_x}]
      set y [expr {$y + 2.0 * $shift_y}]
    } else {
      error "place_top_pins: $name lies on no edge of the standard die"
    }
    place_pin -pin_name $name -layer $layer -location [list [format %.2f $x] [format %.2f $y]] \
      -pin_size [list $size_x $size_y] -placed_status
    incr placed
  }
  close $table
  puts "top pins placed from the standard table: $placed"
}

# spare groups on a 175 um grid, which gives the 52 groups of the RTL points within 150 um of every row
set spare_pitch 175.0

# a tie's loads in groups of eight within 150 um of the group's first, as in the compact lane
set tie_reach 150.0
