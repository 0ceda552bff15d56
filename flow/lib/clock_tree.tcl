# Clock tree from the placement
# Sinks are cut into groups of at most eight, the kit's fanout limit, by halving the longer side of
# their bounding box at the share of groups on each side. Each group gets a buffer at the centre of
# its pins, the smallest one that drives the group's load within the slew target, and the buffers'
# inputs are grouped the same way for the level above.

set clock_fanout 8

# slow-corner load in pF that each buffer drives at 0.22 ns output slew from a 0.1 ns input
set clock_buffers {sg13g2_buf_2 0.066 sg13g2_buf_4 0.132 sg13g2_buf_8 0.264 sg13g2_buf_16 0.528}

# Wire capacitance in pF per um, and the share of a star's length that a Steiner tree of up to eight
# pins takes. The platform's signal values are used for the tree's nets too: the later stages, which
# estimate them before the clocks are defined, take those, and so did the extraction of the routed
# lane within 10%, where the platform's clock values gave the tree half its delay.
set clock_wire_cap 0.000173
set clock_steiner_share 0.6
set_wire_rc -clock -resistance 2.07259E-03 -capacitance 1.73072E-04

proc clock_pin_cap {iterm} {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  set cap 0.0
  foreach lib_pin [get_lib_pins -quiet */$cell/[[$iterm getMTerm] getName]] {
    set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
  }
  return $cap
}

proc clock_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y [clock_pin_cap $iterm] $iterm]
}

proc clock_partition {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat [clock_partition [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [clock_partition [lrange $sorted $first end] $size]]
}

# One buffer for a group of loads, at the centre of their bounding box unless a place is given, placed
# for the legalizer. The wire is a share of the star from the buffer, and never less than the half
# perimeter of the buffer and its loads. Returns the buffer's input as an item for the level above.
proc clock_drive {loads name {place {}}} {
  set block [ord::get_db_block]
  set xs [lmap item $loads {lindex $item 0}]
  set ys [lmap item $loads {lindex $item 1}]
  if {[llength $place]} {
    lassign $place x y
  } else {
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  }

  set star 0
  set load 0.0
  foreach item $loads {
    lassign $item load_x load_y cap
    incr star [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set load [expr {$load + $cap}]
  }
  lappend xs $x
  lappend ys $y
  set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [ord::dbu_to_microns [expr {int(max($::clock_steiner_share * $star, $perimeter))}]]
  set load [expr {$load + $wire * $::clock_wire_cap}]

  set master_name [lindex $::clock_buffers end-1]
  foreach {candidate limit} $::clock_buffers {
    if {$load <= $limit} {
      set master_name $candidate
      break
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  foreach item $loads {
    set iterm [lindex $item 3]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::clock_tree_cells [list $name $master_name $load $wire]
  return [clock_item [$buffer findITerm A]]
}

# one level: a buffer for each group of up to eight loads
proc clock_level {loads name} {
  set inputs {}
  set index 0
  foreach group [clock_partition $loads $::clock_fanout] {
    lappend inputs [clock_drive $group ${name}_$index]
    incr index
  }
  return $inputs
}

# A tree for a clock net with no structure of its own: levels of up to eight until its driver has
# eight loads or fewer.
proc clock_subtree {net name} {
  set level [lmap iterm [clock_sinks $net] {clock_item $iterm}]
  set index 1
  while {[llength $level] > $::clock_fanout} {
    set level [clock_level $level ${name}_l$index]
    incr index
  }
  foreach item $level {
    [lindex $item 3] disconnect
    [lindex $item 3] connect $net
  }
}

# the clock pins of registers and clock gates on a net
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Skew balance of one level. The smallest buffer for each load leaves loads from half to all of a
# cell's limit, and the stage delays as uneven. A buffer of the level whose output is later than the
# level's median by more than the tolerance is upsized a step, and one earlier by as much is downsized
# a step unless its output slew would then pass 0.3 ns, and the level is timed again, until none moves.
# A swapped master drops the estimate of the nets at its pins, so each pass estimates them again.
# Cells that are not buffers, such as clock gates, count for the median alone.
proc clock_resize {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

proc clock_balance {pattern {largest sg13g2_buf_16} {tolerance 0.03}} {
  set sizes [lmap {name limit} $::clock_buffers {set name}]
  set sizes [lrange $sizes 0 [lsearch $sizes $largest]]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]
      lappend cells [list [$inst getName] [get_pins [$inst getName]/[[$output getMTerm] getName]]]
    }
  }
  set upsized 0
  set downsized 0
  for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set arrivals [lmap cell $cells {get_property [lindex $cell 1] arrival_max_rise}]
    set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set changed 0
    foreach cell $cells arrival $arrivals {
      lassign $cell name output
      set master [get_property [get_cells $name] ref_name]
      set size [lsearch $sizes $master]
      if {$size < 0} {
        continue
      }
      if {$arrival > $median + $tolerance && $size < [llength $sizes] - 1} {
        clock_resize $name [lindex $sizes [expr {$size + 1}]]
        incr upsized
        incr changed
      } elseif {$arrival < $median - $tolerance && $size > 0} {
        clock_resize $name [lindex $sizes [expr {$size - 1}]]
        if {[get_property $output slew_max] > 0.3} {
          clock_resize $name $master
        } else {
          incr downsized
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set arrivals [lsort -real [lmap cell $cells {get_property [lindex $cell 1] arrival_max_rise}]]
  puts [format "clock balance %-36s %4d cells, %3d up, %3d down, median %.3f ns, spread %.3f ns" $pattern \
    [llength $cells] $upsized $downsized [lindex $arrivals [expr {[llength $arrivals] / 2}]] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Slow-corner arrival at each group of clock pins: count, earliest, mean and latest, in ns. The
# clocks are propagated before the parasitics are estimated, so that the clock nets get theirs.
proc clock_report {groups} {
  foreach {name pins} $groups {
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      puts [format "clock group %-22s no arrival" $name]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock group %-22s %6d pins %.3f %.3f %.3f ns" $name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }
}

# cells of the tree by master, with their area
proc clock_cells_summary {} {
  set counts {}
  set area 0.0
  foreach cell $::clock_tree_cells {
    set master [[[ord::get_db_block] findInst [lindex $cell 0]] getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  dict for {master count} $counts {
    puts "clock tree cells $master $count"
  }
  puts [format "clock tree cells %d, area %.0f um2" [llength $::clock_tree_cells] $area]
}

set clock_tree_cells {}
