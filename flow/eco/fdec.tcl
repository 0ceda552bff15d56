source flow/fdec/setup.tcl

# The release database is read as it is. Its fill goes first, since the new cells need its sites.
read_timing $macros $block_libs
read_db $::env(START_ODB)
set_rc
set ::clock_tree_built 1
read_sdc $sdc
set_dont_use $dont_use
source flow/lib/clock_tree.tcl
source $::env(CONES)

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

# The global router's grid keeps the routed wires as blockages, so the layer adjustments are taken off,
# as in the repair after routing.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0
global_route -start_incremental

# every net whose pins change loses its wires and is routed again
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# The database keeps a bus bit's brackets escaped in its names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the nets that carry one signal through the layout's buffers
proc buffered_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
        && ![string match clkbuf* [$inst getName]]} {
      lappend copies {*}[buffered_copies [[$inst findITerm X] getNet]]
    }
  }
  return $copies
}

# new registers, as their scan flops, unplaced until their cones are placed
set new_registers {}
foreach register $eco_registers {
  lassign $register name master inputs outputs
  set scan_master [$db findMaster [regsub {^sg13g2_d} $master sg13g2_sd]]
  if {$scan_master eq "NULL"} {
    error "eco: no scan flop for $master"
  }
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  foreach {pin net_name} $outputs {
    set net [odb::dbNet_create $block [db_name eco_$net_name]]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_registers $inst
}

# new cone cells, in order from the leaves
set new_nets {}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master inputs outputs
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name eco_$name]]
  foreach {pin net_name} $outputs {
    set net [odb::dbNet_create $block [db_name eco_$net_name]]
    [$inst findITerm $pin] connect $net
    dict set new_nets $net_name $net
    touch $net
  }
  lappend new_cells $inst $inputs
}

# Where a source is: a leaf at its driver, a new net at the place its new driver has so far, or
# nowhere yet.
set place {}
proc source_location {source} {
  lassign $source kind first second
  switch $kind {
    net {
      set inst [[[dict get $::new_nets $first] getFirstOutput] getInst]
    }
    pin {
      set inst [$::block findInst [db_name $first]]
    }
    port {
      set pin [[lindex [[$::block findBTerm $first] getBPins] 0] getBBox]
      return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
    default {
      return {}
    }
  }
  if {[dict exists $::place [$inst getName]]} {
    return [dict get $::place [$inst getName]]
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  return [location [lindex [$inst getITerms] 0]]
}

proc centre {sources} {
  set points {}
  foreach source $sources {
    set point [source_location $source]
    if {[llength $point]} {
      lappend points $point
    }
  }
  if {![llength $points]} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Places beside the fan-in: each new cell at the centre of its sources, each new register at the
# centre of its data input's sources, three times round, since the registers feed their own cones.
foreach round {1 2 3} {
  foreach {inst inputs} $new_cells {
    set point [centre [dict values $inputs]]
    if {[llength $point]} {
      dict set place [$inst getName] $point
    }
  }
  foreach register $eco_registers inst $new_registers {
    set point [centre [list [dict get [lindex $register 2] D]]]
    if {[llength $point]} {
      dict set place [$inst getName] $point
    }
  }
}

# A leaf's signal is taken from the copy whose driver is nearest, and a constant from a tie cell of
# its own beside the load.
proc leaf_net {source point} {
  lassign $source kind first second
  switch $kind {
    net {
      return [dict get $::new_nets $first]
    }
    pin {
      set inst [$::block findInst [db_name $first]]
      if {$inst eq "NULL"} {
        error "eco: no instance $first in the database"
      }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_[$inst getName]_$second]
        [$inst findITerm $second] connect $net
      }
    }
    port {
      set net [[$::block findBTerm $first] getNet]
    }
    const {
      set tie [odb::dbInst_create $::block [$::db findMaster [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
        eco_tie_[incr ::tie_count]]
      set net [odb::dbNet_create $::block eco_tie_${::tie_count}_net]
      [$tie findITerm [expr {$first ? "L_HI" : "L_LO"}]] connect $net
      dict set ::place [$tie getName] $point
      lappend ::new_ties $tie
      return $net
    }
    default {
      error "eco: source $source cannot be mapped"
    }
  }
  set best $net
  set best_distance -1
  foreach copy [buffered_copies $net] {
    set driver [$copy getFirstOutput]
    if {$driver eq "NULL" || ![llength $point]} {
      continue
    }
    set gap [distance [location $driver] $point]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  return $best
}

set tie_count 0
set new_ties {}
proc connect_inputs {inst inputs} {
  set point [expr {[dict exists $::place [$inst getName]] ? [dict get $::place [$inst getName]] : {}}]
  foreach {pin source} $inputs {
    set net [leaf_net $source $point]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

foreach {inst inputs} $new_cells {
  connect_inputs $inst $inputs
}
foreach register $eco_registers inst $new_registers {
  connect_inputs $inst [lindex $register 2]
}

# changed endpoints take their new cones; what drove them before is swept below
set sweep {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin source
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  reconnect $iterm [leaf_net $source [location $iterm]]
  lappend sweep [$old_net getName]
}

# With every pin connected, each new cell moves to the centre of the drivers of its inputs and the
# loads of its outputs, a few rounds over, so that a cone's last gate comes near the register that
# it feeds.
proc pin_point {iterm} {
  set name [[$iterm getInst] getName]
  if {[dict exists $::place $name]} {
    return [dict get $::place $name]
  }
  return [location $iterm]
}

set movable [concat [dict keys $new_cells] $new_registers $new_ties]
foreach round {1 2 3 4 5} {
  foreach inst $movable {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend points [pin_point $driver]
        }
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend points [pin_point $load]
          }
        }
      }
    }
    if {[llength $points]} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set place [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

# Logic that the patch leaves without loads goes, back to the registers, ports and clock tree.
set removed {}
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if {$net eq "NULL" || [loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    touch $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match clkbuf* [$inst getName]] || [string match sg13g2_*df* [$master getName]]
      || [string match sg13g2_*lgcp* [$master getName]] || [string match sg13g2_dll* [$master getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $pin_net
    }
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    touch $input
    lappend sweep [$input getName]
  }
}
puts "eco: [llength $eco_cells] cone cells, [llength $eco_registers] registers and [llength $new_ties] ties added,\
  [llength $eco_endpoints] endpoints moved, [llength $removed] cells removed"
set listing [open $build/eco_removed.txt w]
puts $listing [join $removed \n]
close $listing

# Clock: the new registers in groups of up to eight within 100 um (half perimeter), each on a new
# sg13g2_buf_2 leaf at the sixth stage. The release tree has no free leaf input and seven
# second-level buffers with one free output each, so each leaf takes one of those, the nearest
# pairs first. A group that spread over the spine left its leaf's pins at 0.58 ns of slew.
proc half_perimeter {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc middle {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

set groups {}
foreach inst $new_registers {
  lassign [dict get $place [$inst getName]] x y
  lappend groups [list [list $x $y [clock_pin_cap [$inst findITerm CLK]] [$inst findITerm CLK]]]
}
set span_limit [ord::microns_to_dbu 100.0]
while {1} {
  set best {}
  set best_span -1
  for {set first 0} {$first < [llength $groups]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
      set merged [concat [lindex $groups $first] [lindex $groups $second]]
      set span [half_perimeter $merged]
      if {[llength $merged] <= $clock_fanout && $span <= $span_limit && ($best_span < 0 || $span < $best_span)} {
        set best [list $first $second]
        set best_span $span
      }
    }
  }
  if {![llength $best]} {
    break
  }
  lassign $best first second
  set merged [concat [lindex $groups $first] [lindex $groups $second]]
  set groups [lreplace [lreplace $groups $second $second] $first $first $merged]
}

set drivers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_l2_[0-9]+$} [$inst getName]]
      && [llength [clock_sinks [[$inst findITerm X] getNet]]] < $clock_fanout} {
    lappend drivers [$inst findITerm X]
  }
}
set pairs {}
foreach group $groups index [lsearch -all $groups *] {
  foreach driver $drivers {
    lappend pairs [list [distance [location $driver] [middle $group]] $index $driver]
  }
}
set taken {}
set chosen {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap index driver
  if {[dict exists $chosen $index] || [dict exists $taken $driver]} {
    continue
  }
  dict set chosen $index [list $driver $gap]
  dict set taken $driver 1
}
if {[dict size $chosen] < [llength $groups]} {
  error "eco: [llength $groups] clock groups, and only [llength $drivers] second-level buffers with a free output"
}

set new_leaves {}
foreach group $groups index [lsearch -all $groups *] {
  lassign [dict get $chosen $index] driver gap
  set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] clkbuf_eco_leaf_$index]
  set leaf_net [odb::dbNet_create $block clknet_eco_leaf_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect [$driver getNet]
  [$leaf findITerm X] connect $leaf_net
  foreach item $group {
    [lindex $item 3] connect $leaf_net
  }
  touch [$driver getNet]
  touch $leaf_net
  dict set place [$leaf getName] [middle $group]
  lappend new_leaves $leaf
  puts [format "eco: clock leaf %s for %d registers within %.1f um, from %s %.1f um away" [$leaf getName] \
    [llength $group] [ord::dbu_to_microns [half_perimeter $group]] [[$driver getInst] getName] [ord::dbu_to_microns $gap]]
}

# Scan: each new register takes the scan enable of the nearest scan flop, and the new registers
# join one of the top's chains in one run, between a core-clock flop near the first of them and
# the flop that follows it, ordered nearest first.
proc nearest_scan_flop {point} {
  set best ""
  set best_distance -1
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_* [$clock getName]]} {
      continue
    }
    set gap [distance [location [$inst findITerm CLK]] $point]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

set order {}
set rest $new_registers
set point [dict get $place [[lindex $rest 0] getName]]
while {[llength $rest]} {
  set best 0
  set best_distance -1
  foreach inst $rest index [lsearch -all $rest *] {
    set gap [distance [dict get $place [$inst getName]] $point]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
  }
  set inst [lindex $rest $best]
  lappend order $inst
  set point [dict get $place [$inst getName]]
  set rest [lreplace $rest $best $best]
}

foreach inst $new_registers {
  set flop [nearest_scan_flop [dict get $place [$inst getName]]]
  set net [[$flop findITerm SCE] getNet]
  [$inst findITerm SCE] connect $net
  touch $net
}

# the chain is cut where a core-clock flop drives the next flop's scan input through buffers alone
set first_point [dict get $place [[lindex $order 0] getName]]
set cut ""
set candidates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "NONE"
      && [string match clknet_leaf_* [[[$inst findITerm CLK] getNet] getName]]} {
    lappend candidates [list [distance [location [$inst findITerm CLK]] $first_point] $inst]
  }
}
foreach candidate [lsort -integer -index 0 $candidates] {
  set from [lindex $candidate 1]
  foreach copy [buffered_copies [[$from findITerm Q] getNet]] {
    foreach iterm [$copy getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"
          && [string match clknet_leaf_* [[[[$iterm getInst] findITerm CLK] getNet] getName]]} {
        set cut $iterm
        break
      }
    }
    if {$cut ne ""} {
      break
    }
  }
  if {$cut ne ""} {
    break
  }
}
if {$cut eq ""} {
  error "eco: no place to cut a chain"
}
set chain_net [$cut getNet]
[[lindex $order 0] findITerm SCD] connect $chain_net
for {set index 1} {$index < [llength $order]} {incr index} {
  [[lindex $order $index] findITerm SCD] connect [[[lindex $order [expr {$index - 1}]] findITerm Q] getNet]
}
reconnect $cut [[[lindex $order end] findITerm Q] getNet]
touch $chain_net
puts "eco: [llength $order] registers stitched after [$from getName], before [[$cut getInst] getName]"

# Placement: every start cell is locked, so only the new cells move, into free sites beside
# the places found above.
set held {}
set masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $place $name]} {
    lassign [dict get $place $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  } else {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    dict set masters $name [$inst getMaster]
  }
}
detailed_placement

# The copied cones come from synthesis unrepaired, and one of them, the error unit's subtraction, is
# a ripple of some 25 gates: the new logic gets the slew, capacitance and setup repair of placement.
# A start cell that the repair resizes gets its own master back, since a wider cell would have to
# move, and one that the repair removes stops the stage.
set scan_enable [scan_enable_pin]
unset_case_analysis $scan_enable
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -verbose
set_case_analysis 0 $scan_enable
set restored 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the repair removed the start cell $name"
  }
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr restored
  }
}
puts "eco: $restored start cells resized by the repair and given their masters back"
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "eco: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner, placement estimate" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# Cells that the repair added join the touched nets by their pins.
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}

# incremental route of the touched nets
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets touched"
set listing [open $build/eco_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing

global_route -end_incremental -congestion_report_file $build/eco_patch_congestion.rpt -verbose
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/route_antennas.rpt
set report [open $build/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
  error "detailed route ended with $violations violations, listed in $build/route_drc.rpt"
}
save_stage route
