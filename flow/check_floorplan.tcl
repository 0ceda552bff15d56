set design $::env(DESIGN)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
source flow/$design/setup.tcl
read_db $build/$stage.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc microns {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

proc figure {name value ok {target ""}} {
  puts [format "%-36s %-26s %-5s %s" $name $value [expr {$ok ? "ok" : "MISS"}] $target]
  if {!$ok} {
    incr ::misses
  }
}

proc within {value range} {
  return [expr {$value >= [lindex $range 0] && $value <= [lindex $range 1]}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# side of a box that a set of shapes lies nearest to
proc facing {box shapes} {
  set x 0.0
  set y 0.0
  foreach shape $shapes {
    set x [expr {$x + ([$shape xMin] + [$shape xMax]) / 2.0}]
    set y [expr {$y + ([$shape yMin] + [$shape yMax]) / 2.0}]
  }
  set x [expr {$x / [llength $shapes]}]
  set y [expr {$y / [llength $shapes]}]
  set distances [list \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# nets a signal reaches, through the buffers that repair and the scan ports put on it
proc reached_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets {*}[reached_nets [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $nets
}

# the pin that drives a net, back through buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        return [driver_of [[[$iterm getInst] findITerm A] getNet]]
      }
      return $iterm
    }
  }
  return ""
}

proc find_instance {master name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# targets of each level
# Macros: instance, master, orientation, edge of the core it lines (or "" inside), side its pins face.
# Pins: port patterns and the die edge they lie on, with the span along that edge as fractions.
set level [expr {$outline eq "compact" ? "${design}_compact" : $design}]
set free_corner {}
set separate_halos 0
if {$level eq "fdec_lane"} {
  set utilization_target {49.0 55.0}
  set aspect_target {1.3 1.5}
  set width_floor [expr {2 * 596.48 + 40.0}]
  set halo_target 20.0
  set blockage_target 2
  set chains_target 2
  set macro_targets {
    u_coef0 RM_IHPSG13_1P_256x48_c2_bm_bist R0 north south
    u_coef1 RM_IHPSG13_1P_256x48_c2_bm_bist R0 north south
    u_hist RM_IHPSG13_1P_256x64_c2_bm_bist MX south north
    u_grad RM_IHPSG13_1P_256x48_c2_bm_bist R270 east west
  }
  set pin_targets {{*} south {0.60 1.00}}
} elseif {$level eq "fdec_lane_compact"} {
  # pinwheel: the south-east corner of the core stays clear of every halo for the pins
  set utilization_target {60.0 70.0}
  set aspect_target {1.3 1.5}
  set width_floor 0.0
  set halo_target 20.0
  set blockage_target 0
  set chains_target 2
  set macro_targets {
    u_coef0 RM_IHPSG13_1P_256x48_c2_bm_bist R90 west east
    u_coef1 RM_IHPSG13_1P_256x48_c2_bm_bist MX south north
    u_hist RM_IHPSG13_1P_256x64_c2_bm_bist R0 north south
    u_grad RM_IHPSG13_1P_256x48_c2_bm_bist R270 east west
  }
  set pin_targets {{*} south {0.60 1.00}}
  set free_corner {360.0 195.0}
  set separate_halos 1
} else {
  set utilization_target [expr {$level eq "fdec" ? {45.0 62.0} : {55.0 70.0}}]
  set aspect_target {0.9 1.1}
  set width_floor 0.0
  set halo_target 20.0
  set blockage_target 2
  set chains_target 8
  set macro_targets {
    u_lane0 fdec_lane R0 north south
    u_lane1 fdec_lane MY north south
    u_lane2 fdec_lane MX south north
    u_lane3 fdec_lane R180 south north
    u_ref_buf RM_IHPSG13_1P_256x64_c2_bm_bist R0 west south
    u_rcv_buf RM_IHPSG13_1P_256x64_c2_bm_bist MX east north
  }
  set pin_targets {
    {ref_* rcv_*} west {0.30 0.70}
    {res_*} east {0.30 0.70}
    {reg_* tap_* tck clk rst_n} north {0.30 0.70}
    {scan_*} south {0.35 0.65}
  }
}
figure level "$level ($outline outline)" 1

# outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
figure die_um "[format %.2f $die_width] x [format %.2f $die_height]" 1
figure aspect [format %.3f $aspect] [within $aspect $aspect_target] $aspect_target
if {$width_floor > 0} {
  figure width_floor_um [format %.2f $die_width] [expr {$die_width >= $width_floor}] ">= $width_floor"
}

# utilization: cells and macros over the core, at the top over the core outside the lanes
set cell_area 0.0
set macro_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "fdec_lane"} {
    set lane_area [expr {$lane_area + $inst_area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $inst_area}]
  }
}
set free_area [expr {[area $core] - $lane_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
figure [expr {$lane_area > 0 ? "spine_utilization_pct" : "utilization_pct"}] [format %.1f $utilization] \
  [within $utilization $utilization_target] $utilization_target

# macros and blocks: master, orientation, edge, pin side, halo, legality
set macros {}
foreach {name master orientation edge side} $macro_targets {
  set found [find_instance $master $name]
  figure ${name}_present [llength $found] [expr {[llength $found] == 1}] 1
  if {[llength $found] != 1} {
    continue
  }
  set inst [lindex $found 0]
  dict set macros $name $inst
  set box [$inst getBBox]
  figure ${name}_orientation [$inst getOrient] [expr {[$inst getOrient] eq $orientation}] $orientation

  set gaps [dict create \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}]]
  set gap [microns [dict get $gaps $edge]]
  figure ${name}_${edge}_gap_um [format %.2f $gap] [expr {$gap >= 0.0 && $gap <= 5.0}] "0 to 5"

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins [$iterm getBBox]
    }
  }
  set faces [facing $box $pins]
  figure ${name}_pins_face $faces [expr {$faces eq $side}] $side

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    figure ${name}_halo_um none 0 ">= $halo_target"
  } else {
    set smallest [microns [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
    figure ${name}_halo_um [format %.2f $smallest] [expr {$smallest >= $halo_target}] ">= $halo_target"
  }

  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set grid [$tech getManufacturingGrid]
  lassign [$inst getLocation] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  figure ${name}_legal "inside $inside grid $on_grid" [expr {$inside && $on_grid && [$inst isFixed]}] "inside, on grid, fixed"
}

# the lanes' pins meet at the centre, and the channels between east and west lanes are plain
if {[dict exists $macros u_lane0] && [dict exists $macros u_lane1] && [dict exists $macros u_lane3]} {
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set pins {}
    foreach iterm [[dict get $macros $name] getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend pins [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0}]
      }
    }
    set offset [microns [expr {abs([tcl::mathop::+ {*}$pins] / [llength $pins] - $centre_x)}]]
    figure ${name}_pins_from_centre_um [format %.0f $offset] [expr {$offset <= 400.0}] "<= 400"
  }
  set channel [microns [expr {[[[dict get $macros u_lane1] getBBox] xMin] - [[[dict get $macros u_lane0] getBBox] xMax]}]]
  figure lane_channel_um [format %.2f $channel] [expr {$channel > 0 && $channel <= 40.0}] "<= 40"
}

# keep-outs: no row reaches into a macro's halo, no cell in a blocked channel once legal
set halo_dbu [ord::microns_to_dbu $halo_target]
set rows_in_halo 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict for {name inst} $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_dbu && [$row_box xMin] < [$box xMax] + $halo_dbu &&
        [$row_box yMax] > [$box yMin] - $halo_dbu && [$row_box yMin] < [$box yMax] + $halo_dbu} {
      incr rows_in_halo
    }
  }
}
figure rows_in_macro_halos $rows_in_halo [expr {$rows_in_halo == 0}] 0

# halos of the compact lane's pinwheel, none overlapping
set halo_boxes {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lassign $margins west south east north
  lappend halo_boxes [list $name [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}
set overlaps {}
for {set first 0} {$first < [llength $halo_boxes]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $halo_boxes]} {incr second} {
    lassign [lindex $halo_boxes $first] name_a ax0 ay0 ax1 ay1
    lassign [lindex $halo_boxes $second] name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend overlaps "$name_a/$name_b"
    }
  }
}
if {$separate_halos} {
  figure halo_overlaps [expr {[llength $overlaps] ? [join $overlaps ,] : 0}] [expr {[llength $overlaps] == 0}] 0
}

# the pins' corner of the compact lane, clear of every halo
if {[llength $free_corner] == 2} {
  lassign $free_corner corner_width corner_height
  set cx0 [expr {[$core xMax] - [ord::microns_to_dbu $corner_width]}]
  set cy1 [expr {[$core yMin] + [ord::microns_to_dbu $corner_height]}]
  set blocked {}
  foreach halo_box $halo_boxes {
    lassign $halo_box name x0 y0 x1 y1
    if {$x1 > $cx0 && $x0 < [$core xMax] && $y0 < $cy1 && $y1 > [$core yMin]} {
      lappend blocked $name
    }
  }
  figure south_east_corner_clear [expr {[llength $blocked] ? [join $blocked ,] : "clear"}] [expr {[llength $blocked] == 0}] \
    "${corner_width} x ${corner_height} um clear"
}

set blockages [llength [$block getBlockages]]
figure placement_blockages $blockages [expr {$blockages >= $blockage_target}] ">= $blockage_target"
set cells_in_channels 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      incr cells_in_channels
    }
  }
}
figure cells_in_blocked_channels $cells_in_channels [expr {$cells_in_channels == 0 || $stage ne "placed"}] "0 once legal"

# signal pins on their edges, within their spans, once placed
if {$stage in {gpl placed}} {
  foreach {patterns edge span} $pin_targets {
    set wrong 0
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      incr count
      set box [$bterm getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$die xMax]}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$die yMax]}]
      set on_edge [dict get [dict create \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]] $edge]
      set along [expr {$edge in {south north} ? $x : $y}]
      if {[$box dx] == 0 || !$on_edge || ![within $along $span]} {
        incr wrong
      }
    }
    figure "pins_off_${edge}_span" "$wrong of $count" [expr {$count > 0 && $wrong == 0}] "0, [join $patterns { }] at $span"
  }
}

# routing layers against the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set flow_top [lindex [split $signal_layers -] end]
figure signal_top_layer $flow_top [expr {[layer_number $flow_top] <= [layer_number $top_layer]}] "<= $top_layer"

set highest_pin Metal1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $highest_pin]} {
        set highest_pin $layer
      }
    }
  }
}
figure signal_pin_top_layer $highest_pin [expr {[layer_number $highest_pin] <= [layer_number $top_layer]}] "<= $top_layer"

set highest_supply Metal1
set supply_pins {}
set wide_lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $highest_supply]} {
        set highest_supply $layer
      }
      if {$layer eq "TopMetal2" && min([$box getDX], [$box getDY]) > [ord::microns_to_dbu 5.0]} {
        lappend wide_lines $box
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend supply_pins $net_name [list [[$box getTechLayer] getName] $box]
      }
    }
  }
}
# the grid, once built
if {$stage ne "floorplan"} {
  figure supply_top_layer $highest_supply [expr {$highest_supply eq $top_supply_layer}] $top_supply_layer
  set pin_layers [lsort -unique [lmap pin [concat {*}[dict values $supply_pins]] {lindex $pin 0}]]
  figure supply_pin_layers $pin_layers [expr {$pin_layers eq [list $top_supply_layer]}] $top_supply_layer

  # the top's supply taps: five a rail, two near the north edge and two near the south edge at a
  # quarter and three quarters of the width, one at the centre
  if {$design eq "fdec"} {
    foreach net_name {VDD VSS} {
      set spots [list 0.25 north 0.75 north 0.25 south 0.75 south 0.50 centre]
      set taps [expr {[dict exists $supply_pins $net_name] ? [dict get $supply_pins $net_name] : {}}]
      set matched 0
      foreach {fraction where} $spots {
        foreach tap $taps {
          set box [lindex $tap 1]
          set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$die xMax]}]
          set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$die yMax]}]
          set near [dict get [dict create north [expr {$y > 0.95}] south [expr {$y < 0.05}] centre [within $y {0.45 0.55}]] $where]
          if {$near && abs($x - $fraction) < 0.02} {
            incr matched
            break
          }
        }
      }
      figure ${net_name}_taps "[llength $taps], [set matched] as planned" [expr {[llength $taps] == 5 && $matched == 5}] 5
    }
  }
}

# wide TopMetal2 lines keep 5 um apart where they run side by side for over 50 um
set crowded 0
set limit [ord::microns_to_dbu 5.0]
set run [ord::microns_to_dbu 50.0]
foreach first $wide_lines {
  foreach second $wide_lines {
    if {$first eq $second} {
      continue
    }
    set gap_x [expr {max([$second xMin] - [$first xMax], [$first xMin] - [$second xMax])}]
    set gap_y [expr {max([$second yMin] - [$first yMax], [$first yMin] - [$second yMax])}]
    set overlap_x [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
    set overlap_y [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
    if {($gap_y > 0 && $gap_y < $limit && $overlap_x > $run) || ($gap_x > 0 && $gap_x < $limit && $overlap_y > $run)} {
      incr crowded
    }
  }
}
figure wide_top_metal2_pairs_closer_than_5um [expr {$crowded / 2}] [expr {$crowded == 0}] 0

# scan: every flop a scan flop but the test data register, the flops on tck; chains from scan port
# to scan port, and at the top the lanes' chains through the lanes' own scan pins
set test_register {}
set tck [$block findBTerm tck]
if {$tck ne "NULL"} {
  foreach net [reached_nets [$tck getNet]] {
    foreach iterm [$net getITerms] {
      dict set test_register [[$iterm getInst] getName] 1
    }
  }
}
set flops 0
set plain 0
set plain_outside 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flops
  } elseif {[string match sg13g2_df* $master]} {
    incr flops
    incr plain
    if {![dict exists $test_register [$inst getName]]} {
      incr plain_outside
    }
  }
}
figure flops $flops [expr {$flops > 0}] "> 0"
figure flops_without_scan "$plain_outside (and $plain in all)" [expr {$plain_outside == 0}] "0 but the test data register"

if {$stage in {gpl placed}} {
  set on_chains 0
  set chains 0
  set broken 0
  set through_lanes 0
  set ends_on_synchronizer 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set visited {}
    set lane_pin 0
    while {1} {
      set next ""
      foreach reached [reached_nets $net] {
        foreach iterm [$reached getITerms] {
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next [$iterm getInst]
          } elseif {[[[$iterm getInst] getMaster] getName] eq "fdec_lane" && [string match scan_in* [[$iterm getMTerm] getName]]} {
            set lane_pin 1
          }
        }
      }
      if {$next eq "" || [dict exists $visited [$next getName]]} {
        break
      }
      dict set visited [$next getName] 1
      incr length
      set last [$next getName]
      set net [[$next findITerm Q] getNet]
    }
    if {$lane_pin && $length == 0} {
      incr through_lanes
      continue
    }
    set ends_at_port 0
    foreach reached [reached_nets $net] {
      foreach out [$reached getBTerms] {
        if {[string match scan_out* [$out getName]]} {
          set ends_at_port 1
        }
      }
    }
    if {$length > 0} {
      incr chains
      if {[string match *stage1_reg $last]} {
        incr ends_on_synchronizer
      }
    }
    if {!$ends_at_port} {
      incr broken
    }
    incr on_chains $length
    puts [format "  chain from %-13s %5d flops, ends at a scan port: %s" [$bterm getName] $length $ends_at_port]
  }
  figure scan_chains $chains [expr {$chains == $chains_target}] $chains_target
  figure chains_not_ending_at_port $broken [expr {$broken == 0}] 0
  figure chains_ending_on_synchronizer $ends_on_synchronizer [expr {$ends_on_synchronizer == 0}] 0
  figure scan_flops_off_chains [expr {$flops - $plain - $on_chains}] [expr {$flops - $plain == $on_chains}] 0
  if {$design eq "fdec"} {
    set lane_outputs 0
    foreach bterm [$block getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set driver [driver_of [$bterm getNet]]
        if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "fdec_lane"} {
          incr lane_outputs
        }
      }
    }
    figure scan_inputs_into_lanes $through_lanes [expr {$through_lanes == 8}] 8
    figure scan_outputs_from_lanes $lane_outputs [expr {$lane_outputs == 8}] 8
  }
}

if {$misses} {
  puts "floorplan check of $design ($stage): $misses missed"
  exit 1
}
puts "floorplan check of $design ($stage): all targets met"
