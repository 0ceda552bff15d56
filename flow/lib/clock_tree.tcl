# Clock tree from the placement
# Sinks are cut into groups of at most eight, the kit's fanout limit, by halving the longer side of
# their bounding box at the share of groups on each side. Each group gets a buffer at the centre of
# its pins, the smallest one that drives the group's load within the slew target, and the buffers'
# inputs are grouped the same way for the level above.

set clock_fanout 8

# slow-corner load in pF that each buffer drives at 0.22 ns output slew from a 0.1 ns input
set clock_buffers {sg13g2_buf_2 0.066 sg13g2_buf_4 0.132 sg13g2_buf_8 0.264 sg13g2_buf_16 0.528}

# Wire capacitance in pF per um, Metal4's, with which the stages estimate clock nets, and the share of
# a star's length that a Steiner tree of up to eight pins takes. With the platform's signal values the
# gated lane's leaves read 0.27 ns later than extracted, and the error ranged over 0.37 ns, since the
# long nets from the pin buffer to the roots, routed high, carried most of it.
set clock_wire_cap 0.000166
set clock_steiner_share 0.6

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

# Slew limits at each corner. A cell that drives register, memory or block clock pins is held to the
# sign-off's limit at those pins less 10 ps: 150 ps at the typical corner, which binds (release 1.1's
# worst pin read 149.6 ps there while its branch stayed under 0.3 ns at the slow corner), and the
# kit's 2.507 ns transition limit at the slow and fast corners. A cell that drives only other cells of
# the tree keeps 0.3 ns at the slow corner. A corner that the session has not loaded is not judged,
# so the tree stage loads the typical one too.
set clock_slew_limits {typ 0.140 slow 2.497 fast 2.497}
set clock_inner_slew_limits {slow 0.300 typ 2.497 fast 2.497}

proc clock_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  return [expr {max([sta::Vertex_slew_scenes_string $vertex rise $scene max 0 4],
    [sta::Vertex_slew_scenes_string $vertex fall $scene max 0 4])}]
}

# whether a tree cell's output reaches a clock pin other than a tree cell's
proc clock_drives_sinks {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[$load isInputSignal] && ![string match sg13g2_buf_* $master] && ![string match sg13g2_*lgcp* $master]} {
        return 1
      }
    }
  }
  return 0
}

proc clock_slew_over {pin} {
  set corners [expr {[info exists ::timing_corners] ? $::timing_corners : {slow fast}}]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set limits [expr {[clock_drives_sinks $inst] ? $::clock_slew_limits : $::clock_inner_slew_limits}]
  dict for {corner limit} $limits {
    if {$corner in $corners && [clock_slew $pin $corner] > $limit} {
      return 1
    }
  }
  return 0
}

# Skew balance of one level. The smallest buffer for each load leaves loads from half to all of a
# cell's limit, and the stage delays as uneven. A buffer of the level whose output is later than the
# level's median by more than the tolerance is upsized a step, and one earlier by as much is downsized
# a step unless its output slew would then pass the limit at some corner, and the level is timed
# again, until none moves. A swapped master drops the estimate of the nets at its pins, so each pass
# estimates them again. Cells that are not buffers, such as clock gates, count for the median alone;
# they are matched by the pattern or named in the list of extra cells.

proc clock_balance {pattern {largest sg13g2_buf_16} {tolerance 0.03} {extra {}}} {
  set sizes [lmap {name limit} $::clock_buffers {set name}]
  set sizes [lrange $sizes 0 [lsearch $sizes $largest]]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] || [$inst getName] in $extra} {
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
    set smaller {}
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
        lappend smaller $name $master $output
      }
    }

    # downsized cells whose slew then passes the limit get their master back
    estimate_parasitics -placement
    foreach {name master output} $smaller {
      if {[clock_slew_over $output]} {
        clock_resize $name $master
      } else {
        incr downsized
        incr changed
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

# Gated groups whose registers arrive outside the free registers' range have the driver under their
# gate resized a step, up to sg13g2_buf_16, and when that is at its largest, their leaves, up to
# sg13g2_buf_8, since the gate comes in one size. An early group whose driver can't be downsized within
# the slew limit gets a delay buffer before its gate. The gate's delay grows less from the fast to the
# slow corner than a buffer's, so a gated group that is on time at the slow corner runs late at the fast
# one: at the slow corner a group counts as late from a quarter of the free range below its end. Each
# group moves one way only, so that no step undoes the last.
proc clock_buffers_below {inst} {
  set below {}
  foreach iterm [[[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend below [$iterm getInst]
    }
  }
  return $below
}

set clock_held {}
set clock_align_direction {}

# A gate whose group stays early with its driver at its smallest takes its clock through a buffer of its
# own beside it, at most two in a row. Returns 1 when one was added.
proc clock_delay_gate {gate} {
  set count [expr {[dict exists $::clock_delays [$gate getName]] ? [dict get $::clock_delays [$gate getName]] : 0}]
  if {$count >= 2} {
    return 0
  }
  set block [ord::get_db_block]
  set clock [$gate findITerm CLK]
  set name clkbuf_gate_delay_$::clock_delay_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set net [odb::dbNet_create $block clknet_gate_delay_$::clock_delay_count]
  if {$buffer eq "NULL" || $net eq "NULL"} {
    error "clock_delay_gate: $name or its net exists already"
  }
  incr ::clock_delay_count
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$clock getNet]
  $clock disconnect
  $clock connect $net
  [$buffer findITerm X] connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::clock_delays [$gate getName] [expr {$count + 1}]
  lappend ::clock_tree_cells [list $name sg13g2_buf_2 0 0]
  return 1
}
set clock_delays {}
set clock_delay_count 0

# Takes out a delay buffer that clock_delay_gate put in front of a gate, once the group reads late.
proc clock_undelay_gate {gate} {
  set count [expr {[dict exists $::clock_delays [$gate getName]] ? [dict get $::clock_delays [$gate getName]] : 0}]
  if {$count == 0} {
    return 0
  }
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_gate_delay_* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    return 0
  }
  set source [[$buffer findITerm A] getNet]
  set name [$buffer getName]
  $clock disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $clock connect $source
  set ::clock_tree_cells [lsearch -all -inline -not -index 0 $::clock_tree_cells $name]
  dict set ::clock_delays [$gate getName] [expr {$count - 1}]
  return 1
}

set clock_undelayed {}

proc clock_align_gated {} {
  set sizes [lmap {name limit} $::clock_buffers {set name}]
  set groups {}
  set gated {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set pins [lmap pin [clock_gated_registers $inst] {get_pins $pin}]
      set drivers [clock_buffers_below $inst]
      if {[llength $pins] && [llength $drivers] == 1} {
        set leaves [clock_buffers_below [lindex $drivers 0]]
        while {[llength $leaves] && [llength [clock_buffers_below [lindex $leaves 0]]]} {
          set leaves [concat {*}[lmap leaf $leaves {clock_buffers_below $leaf}]]
        }
        lappend groups [list $pins [lindex $drivers 0] $leaves $inst]
        foreach pin $pins {
          dict set gated [get_full_name $pin] 1
        }
      }
    }
  }
  set free {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {![dict exists $gated [get_full_name $pin]] && [string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend free $pin
    }
  }
  set late 0
  set early 0
  for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set range {}
    foreach corner {slow fast} {
      dict set range $corner [clock_arrival_range $free $corner]
    }
    set changed 0
    set smaller {}
    foreach group $groups {
      lassign $group pins driver leaves gate
      set late_here 0
      set early_here 0
      foreach corner {slow fast} {
        lassign [clock_arrival_range $pins $corner] earliest latest
        lassign [dict get $range $corner] free_min free_max
        set bar [expr {$corner eq "slow" ? $free_max - 0.25 * ($free_max - $free_min) : $free_max}]
        if {$latest > $bar} {
          set late_here 1
        }
        if {$earliest < $free_min} {
          set early_here 1
        }
      }
      set size [lsearch $sizes [[$driver getMaster] getName]]
      set direction [expr {$late_here ? 1 : ($early_here ? -1 : 0)}]
      set name [$gate getName]

      # A delay that overshot is taken back once, and the group is then held, so that it can't swing.
      if {$late_here && !$early_here && ![dict exists $::clock_undelayed $name] && [clock_undelay_gate $gate]} {
        dict set ::clock_undelayed $name 1
        dict set ::clock_align_direction $name 1
        incr changed
        incr late
        continue
      }
      if {$direction == 0 || ($late_here && $early_here)
          || ([dict exists $::clock_align_direction $name] && [dict get $::clock_align_direction $name] != $direction)} {
        continue
      }
      dict set ::clock_align_direction $name $direction
      if {$late_here} {
        if {$size < [llength $sizes] - 1} {
          clock_resize [$driver getName] [lindex $sizes [expr {$size + 1}]]
          incr changed
        } else {
          set grown 0
          foreach leaf $leaves {
            set leaf_size [lsearch $sizes [[$leaf getMaster] getName]]
            if {$leaf_size < 2} {
              clock_resize [$leaf getName] [lindex $sizes [expr {$leaf_size + 1}]]
              incr grown
            }
          }
          incr changed $grown
        }
        incr late
      } elseif {$early_here} {
        if {$size > 0 && ![dict exists $::clock_held [$driver getName]]} {
          set master [[$driver getMaster] getName]
          clock_resize [$driver getName] [lindex $sizes [expr {$size - 1}]]
          lappend smaller $driver $master
        } else {
          incr changed [clock_delay_gate $gate]
        }
        incr early
      }
    }
    estimate_parasitics -placement
    foreach {driver master} $smaller {
      set output [get_pins [$driver getName]/X]
      if {[clock_slew_over $output]} {
        clock_resize [$driver getName] $master
        dict set ::clock_held [$driver getName] 1
      } else {
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  puts "clock gated groups aligned: [llength $groups] groups, $late late and $early early over [expr {$pass + 1}] passes"
}

# Buffers of the tree whose output passes the slew limit at some corner are upsized a step, until none
# does, in up to the given number of passes; what is left over, a clock gate's output among it, is
# listed.
proc clock_slew_repair {pattern {passes 4}} {
  set sizes [lmap {name limit} $::clock_buffers {set name}]
  set upsized {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![regexp $pattern $name]} {
        continue
      }
      set size [lsearch $sizes [[$inst getMaster] getName]]
      if {$size >= 0 && $size < [llength $sizes] - 1 && [clock_slew_over [get_pins $name/X]]} {
        clock_resize $name [lindex $sizes [expr {$size + 1}]]
        lappend upsized $name
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp $pattern $name] || [string match sg13g2_*lgcp* $master]} {
      set pin [expr {[string match sg13g2_*lgcp* $master] ? "GCLK" : "X"}]
      if {[clock_slew_over [get_pins $name/$pin]]} {
        lappend over $name
      }
    }
  }
  puts "clock slew: [llength $upsized] upsized [lrange $upsized 0 9], [llength $over] outputs over the limit [lrange $over 0 9]"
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
