set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(BUILD_DIR)
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc read_layouts {macros {extra_lefs {}}} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::sram_dir/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# Slow and fast corners, and the typical one where a stage sets timing_corners to take it too; a
# hardened block adds its own view of each.
proc read_timing {macros {extra_libs {}} {macro_libs ""}} {
  if {$macro_libs eq ""} {
    set macro_libs $::sram_dir/lib
  }
  set corners [expr {[info exists ::timing_corners] ? $::timing_corners : {slow fast}}]
  set cell_libs {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
  set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::platform/lib/sg13g2_stdcell_[dict get $cell_libs $corner].lib
    foreach macro $macros {
      read_liberty -corner $corner $macro_libs/${macro}_[dict get $macro_views $corner].lib
    }
  }
  foreach {corner lib} $extra_libs {
    if {$corner in $corners} {
      read_liberty -corner $corner $lib
    }
  }
}

# routing tracks on the cell grid, which the platform's own miss
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Wire parasitics for estimates. The platform's file leaves out TopMetal1, whose values follow from the
# technology LEF's sheet resistance and capacitance at its 1.64 um width. Clock nets take Metal4's
# values, which the extracted gated lane matched within 0.01 ns at its leaves (the platform's clock
# values read them 0.27 ns late, with 0.37 ns of scatter).
# The extraction scales its capacitance by 1.12 at the slow corner and by 0.88 at the fast one, as the
# sign-off does, and the placement estimate's signal and clock wires are scaled alike. Without the scale
# the repair stage read the top's setup WNS 0.27 ns higher and the lane's 0.21 ns higher. The layer
# values stay nominal, because the global route's estimate made from them already reads more wire
# capacitance than the extraction (178 against 155 pF in the lane).
set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

proc set_rc {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04

  set ohms [sta::resistance_ui_sta 1.0]
  set farads [sta::capacitance_ui_sta 1.0]
  set meters [sta::distance_ui_sta 1.0]
  set clock_layer [[ord::get_db_tech] findLayer Metal4]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set scale [dict get $::capacitance_scale $corner]
    set_wire_rc -signal -corner $corner \
      -resistance [expr {[est::wire_signal_resistance $scene] * $meters / $ohms}] \
      -capacitance [expr {[est::wire_signal_capacitance $scene] * $meters / $farads * $scale}]
    set_wire_rc -clock -corner $corner \
      -resistance [expr {[est::layer_resistance $clock_layer $scene] * $meters / $ohms}] \
      -capacitance [expr {[est::layer_capacitance $clock_layer $scene] * $meters / $farads * $scale}]
  }
}

# Once the tree is built, the SDC measures the mean clock arrival at the registers and counts the
# port budgets from a register near it, so clocks are propagated and estimated before it is read.
proc load_stage {stage {macro_libs ""}} {
  read_timing $::macros $::block_libs $macro_libs
  read_db $::build/$stage.odb
  set_rc
  if {$stage ni {floorplan pdn gpl placed}} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
  }
  read_sdc $::sdc
  set_dont_use $::dont_use
}

# the source of scan enable: the lane's port, or at the top the test data register's flop that
# drives the lanes' pins
proc scan_enable_pin {} {
  if {[llength [get_ports -quiet scan_en]]} {
    return [get_ports scan_en]
  }
  return [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" \
    [get_fanin -to [get_pins u_lane0/scan_en] -flat -only_cells -trace_arcs all]] -filter "direction == output"]
}

# Every supply pin must sit on its own rail, and each rail's grid must reach every instance: placement
# stops here, so that an unconnected supply never leaves this stage. Before legalization the cells
# stand off their rows, and only the grid and the macros can be traced.
proc check_supplies {{stage legal}} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set rail [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $rail} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName] (expected $rail)"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "check_supplies: $unconnected supply pins off their rail"
  }
  set options [expr {$stage eq "global" ? "-floorplanning" : ""}]
  check_power_grid -net VDD {*}$options
  check_power_grid -net VSS {*}$options
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
}

# instances of a macro master, found by master and instance name
proc find_macro {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Core of an outline, {width height} in microns, from its content (cells and macros, um2), the
# utilization that the content fills, the aspect (width to height) and the narrowest width: the width
# rounded up to whole sites (0.48 um), then the height to whole rows (3.78 um) that hold the area.
proc outline_core {content utilization aspect min_width} {
  set area [expr {$content / $utilization}]
  set width [expr {max(sqrt($area * $aspect), $min_width)}]
  set width [expr {ceil($width / 0.48 - 1e-9) * 0.48}]
  set height [expr {ceil($area / $width / 3.78 - 1e-9) * 3.78}]
  return [list [format %.2f $width] [format %.2f $height]]
}

# lower-left corner in microns from the core's, rounded down to the placement grid
proc place_instance {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_x [expr {round(0.48 * $dbu)}]
  set site_y [expr {round(3.78 * $dbu)}]
  set core [$block getCoreArea]
  set x_dbu [expr {[$core xMin] + int(floor(($x * $dbu) / $site_x)) * $site_x}]
  set y_dbu [expr {[$core yMin] + int(floor(($y * $dbu) / $site_y)) * $site_y}]
  $inst setOrient $orientation
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
}

# area, utilization and slow-corner timing of a stage, to the log and to a report file
proc report_stage {stage} {
  set block [ord::get_db_block]
  set core_area [expr {[[$block getCoreArea] area] / double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set buffers 0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set name [$master getName]
    if {[string match sg13g2_buf_* $name]} { incr buffers }
    if {[string match sg13g2_*df* $name]} { incr flops }
    if {[string match sg13g2_sdf* $name]} { incr scan_flops }
  }

  set report [open $::build/$stage.rpt w]
  set lines [list \
    "cells $cells" "buffers $buffers" "flops $flops" "scan_flops $scan_flops" \
    [format "cell_area_um2 %.0f" $cell_area] [format "macro_area_um2 %.0f" $macro_area] \
    [format "core_area_um2 %.0f" $core_area] \
    [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
  if {[llength [all_clocks]]} {
    lappend lines [format "wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
      [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      foreach {check side} {setup max hold min} {
        lappend lines \
          [format "%s_%s_wns_ns %.3f" $check $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]] \
          [format "%s_%s_tns_ns %.3f" $check $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      }
    }

    # core clock insertion at the slow corner, into the blocks' own trees too
    sta::redirect_string_begin
    report_clock_latency -clocks clk -scenes slow -include_internal_latency
    set latency [sta::redirect_string_end]
    if {[regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $latency -> earliest latest]} {
      lappend lines "insertion_min_ns $earliest" "insertion_max_ns $latest"
    }
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }

  # worst paths with their logic depth
  puts $report "\nslack start end depth"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack -scenes slow] {
    set depth 0
    foreach pin [[$path_end path] pins] {
      if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} { incr depth }
    }
    puts $report [format "%.3f %s %s %d" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] [expr {max($depth - 1, 0)}]]
  }
  close $report

  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} > $::build/$stage.paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::build/$stage.paths
}

# Frees a chain output port for the scan stitcher. The netlist ties it low, through a buffer or
# straight from a tie shared with other loads and ports: cells that drive nothing else go, and a
# shared net keeps its other loads while the port moves to a net of its own.
proc release_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return
  }
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    $bterm connect [odb::dbNet_create $block ${name}_chain]
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    set loads [$input getITerms]
    if {[llength $loads] == 1 && [[lindex $loads 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $loads 0] getInst]
    }
  }
}

# One tie cell holds the reset pin of every flop without a reset, and neither repair nor the placer
# splits a tie net. Each such net is split into ties of eight loads, placed among their loads. A new
# net is named apart from its tie, since a parasitics file can't tell a net's node from an instance pin
# of the same name. The ties of the spare groups and of the metal-settable bits are dont_touch and
# stay whole, since a metal change reconnects them as drawn.
proc split_tie_nets {{reach 0.0}} {
  set block [ord::get_db_block]
  set group_size 8
  set reach [ord::microns_to_dbu $reach]
  foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo} || [$tie isDoNotTouch]} {
      continue
    }
    set output [$tie findITerm [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    # loads in 50 um bands, west to east in each
    set band [ord::microns_to_dbu 50.0]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {$y / $band}] $x $y $iterm]
      }
    }
    if {[llength $loads] <= $group_size && $reach == 0} {
      continue
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

    # groups of eight in that order; with a reach, a load further than it from its group's first starts
    # a new group, so that no tie spans the block
    set groups {}
    set first 0
    for {set index 0} {$index < [llength $loads]} {incr index} {
      lassign [lindex $loads $first] row first_x first_y
      lassign [lindex $loads $index] row x y
      if {$index - $first == $group_size ||
          ($reach > 0 && (abs($x - $first_x) > $reach || abs($y - $first_y) > $reach))} {
        lappend groups $first
        set first $index
      }
    }
    lappend groups $first

    foreach start [lrange $groups 1 end] end [lrange [concat $groups [llength $loads]] 2 end] {
      set group [lrange $loads $start [expr {$end - 1}]]
      set name [$tie getName]_$start
      set copy [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$copy findITerm [[$output getMTerm] getName]] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load row x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
    }
  }
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# spare cells by group number, each a list of {cell instance}
proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_spare\[([0-9]+)\]\.u_spare\.(u_[a-z0-9]+)$} [plain_name $inst] -> group cell]} {
      dict lappend groups $group [list $cell $inst]
    }
  }
  return $groups
}

# Every spare cell but the flop, and both ties of each metal-settable bit, are made dont_touch before
# the first remove_buffers, which would take the spare buffer. The spare flop stays free, because the
# tree builder stops on a dont_touch flop (ODB-0370). Global connection skips a dont_touch cell
# (ODB-0383), so these cells are put on VDD and VSS here, ahead of the supply grid.
proc keep_spare_cells {} {
  set block [ord::get_db_block]
  set supplies {}
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType $type
    }
    dict set supplies $type $net
  }

  set kept 0
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {([regexp {^g_spare\[[0-9]+\]\.u_spare\.u_} $name] && ![string match *.u_flop $name])
        || [regexp {^u_reg_bank\.g_[a-z_]+\[[0-9]+\]\.u_bit\.u_tie(hi|lo)$} $name]} {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supplies $type]} {
          $iterm connect [dict get $supplies $type]
          $iterm setSpecial
        }
      }
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "spare cells and ties kept: $kept"
}

# a footprint inside the core and clear of every obstacle box
proc footprint_free {obstacles half_width half_height x y} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x - $half_width < [$core xMin] || $x + $half_width > [$core xMax]
      || $y - $half_height < [$core yMin] || $y + $half_height > [$core yMax]} {
    return 0
  }
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
      return 0
    }
  }
  return 1
}

# Points of the spare grid, in dbu. A square grid of the given pitch is centred on the core, and a
# point is kept where a group's footprint lies in the core clear of every macro's halo and every
# blockage. While some row lies further than the reach from every point, the blocked point that was
# moved along its column to the nearest free place within half a pitch, and lies nearest the worst
# row site, is added; with a count, so are more of them until there are that many points. Rows are
# sampled every 10 um.
proc spare_grid_points {pitch reach footprint_width footprint_height {count 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu $pitch]
  set reach [ord::microns_to_dbu $reach]
  set half_width [ord::microns_to_dbu [expr {$footprint_width / 2.0}]]
  set half_height [ord::microns_to_dbu [expr {$footprint_height / 2.0}]]

  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  set x_origin [expr {([$core xMin] + [$core xMax]) / 2 - ($columns - 1) * $pitch / 2}]
  set y_origin [expr {([$core yMin] + [$core yMax]) / 2 - ($rows - 1) * $pitch / 2}]
  set points {}
  set moved {}
  set step [ord::microns_to_dbu 2.0]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x_origin + $column * $pitch}]
      set y [expr {$y_origin + $row * $pitch}]
      if {[footprint_free $obstacles $half_width $half_height $x $y]} {
        lappend points [list $x $y]
        continue
      }
      for {set offset $step} {$offset <= $pitch / 2} {incr offset $step} {
        if {[footprint_free $obstacles $half_width $half_height $x [expr {$y + $offset}]]} {
          lappend moved [list $x [expr {$y + $offset}]]
          break
        }
        if {[footprint_free $obstacles $half_width $half_height $x [expr {$y - $offset}]]} {
          lappend moved [list $x [expr {$y - $offset}]]
          break
        }
      }
    }
  }
  set on_grid [llength $points]

  # distance of each sampled row site to its nearest point
  set sample [ord::microns_to_dbu 10.0]
  set sites {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample} {
      set nearest Inf
      foreach point $points {
        set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
      }
      lappend sites [list $x $y $nearest]
    }
  }

  while {1} {
    set worst [lindex [lsort -real -decreasing -index 2 $sites] 0]
    lassign $worst worst_x worst_y worst_distance
    if {($worst_distance <= $reach && [llength $points] >= $count) || [llength $moved] == 0} {
      break
    }
    set best 0
    set best_distance Inf
    for {set index 0} {$index < [llength $moved]} {incr index} {
      lassign [lindex $moved $index] x y
      set distance [expr {hypot($x - $worst_x, $y - $worst_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $moved $best] x y
    lappend points [list $x $y]
    set moved [lreplace $moved $best $best]
    set sites [lmap site $sites {
      lassign $site site_x site_y nearest
      list $site_x $site_y [expr {min($nearest, hypot($site_x - $x, $site_y - $y))}]
    }]
  }

  puts [format "spare grid: %d x %d at %.0f um, %d points on the grid, %d moved, worst row site %.1f um from a point" \
    $columns $rows [ord::dbu_to_microns $pitch] $on_grid [expr {[llength $points] - $on_grid}] \
    [ord::dbu_to_microns [expr {int($worst_distance)}]]]
  return [lsort -integer -index 1 [lsort -integer -index 0 $points]]
}

# Each group is placed as a cluster of two rows centred on its point, the flop and the buffer below
# and the other cells above, legal on the rows' sites and orientation, and FIRM (DEF's FIXED), so
# that placement, repair and the tree leave it. Group i goes on point i, the points south to north
# and west to east.
proc place_spare_groups {points} {
  set block [ord::get_db_block]
  set groups [spare_groups]
  if {[dict size $groups] != [llength $points]} {
    error "place_spare_groups: [dict size $groups] spare groups in the netlist, [llength $points] grid points"
  }
  set row_height [ord::microns_to_dbu 3.78]
  puts "spare group       x um       y um"
  for {set group 0} {$group < [llength $points]} {incr group} {
    if {![dict exists $groups $group]} {
      error "place_spare_groups: no spare group $group in the netlist"
    }
    set cells [dict get $groups $group]
    if {[llength $cells] != 15} {
      error "place_spare_groups: group $group has [llength $cells] cells, not 15"
    }
    # The flop goes last in its row, since repair may size it up and it then grows into free sites.
    set lower {}
    set upper {}
    set flop ""
    foreach cell [lsort -index 0 $cells] {
      lassign $cell name inst
      if {$name eq "u_flop"} {
        set flop $inst
      } elseif {$name in {u_buf u_tielo0}} {
        lappend lower $inst
      } else {
        lappend upper $inst
      }
    }
    lappend lower $flop
    lassign [lindex $points $group] x y
    set core_bottom [[$block getCoreArea] yMin]
    set bottom [expr {$core_bottom + $row_height * int(floor(double($y - $row_height - $core_bottom) / $row_height + 0.5))}]
    foreach line [list $lower $upper] level {0 1} {
      set width 0
      foreach inst $line {
        incr width [[$inst getMaster] getWidth]
      }
      set target [expr {$bottom + $level * $row_height}]
      set found ""
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $target && [$box xMin] <= $x - $width / 2 && [$box xMax] >= $x + $width / 2} {
          set found $row
        }
      }
      if {$found eq ""} {
        error "place_spare_groups: no row for group $group at [ord::dbu_to_microns $x] [ord::dbu_to_microns $target] um"
      }
      set site [$found getSpacing]
      set origin [lindex [$found getOrigin] 0]
      set left [expr {$origin + $site * int(round(double($x - $width / 2 - $origin) / $site))}]
      foreach inst $line {
        $inst setOrient [$found getOrient]
        $inst setLocation $left [[$found getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
      }
    }
    puts [format "%11d %10.2f %10.2f" $group [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Diodes for the nets that cross a block's edge: OpenROAD's abstract of a block has no antenna
# values, so check_antennas can't see these nets whole. One sg13g2_antennanp goes beside each of the
# given input pins, and the placer then makes room for it.
proc add_edge_diodes {iterms prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach iterm $iterms {
    set diode [odb::dbInst_create $block $master ${prefix}_$count]
    [$diode findITerm A] connect [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr count
  }
  global_connect
  return $count
}

# the net after a chain of buffers and delay cells, as hold repair leaves them
proc nets_through_buffers {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal]} {
          lappend nets {*}[nets_through_buffers [$pin getNet]]
        }
      }
    }
  }
  return $nets
}

# Chains as 'chain_index length first_cell last_cell', from each scan_in bit through the scan data
# pins. A chain that enters a block is listed by the block's own listing, its cells named by path.
proc write_scan_chains {file {block_chains {}}} {
  set block [ord::get_db_block]
  set inside {}
  if {$block_chains ne ""} {
    set listing [open $block_chains]
    foreach line [split [read $listing] \n] {
      if {[llength $line] == 4} {
        dict set inside [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $listing
  }
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set first ""
    set last ""
    set visited {}
    while {1} {
      set next ""
      foreach reached [nets_through_buffers $net] {
        foreach iterm [$reached getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SCD"} {
            set next [$iterm getInst]
          } elseif {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> entry]} {
            lassign [dict get $inside $entry] block_length block_first block_last
            set instance [[$iterm getInst] getName]
            lappend chains [list $index $block_length $instance/$block_first $instance/$block_last]
            set next block
          }
        }
      }
      if {$next eq "block"} {
        break
      }
      if {$next eq "" || [dict exists $visited [$next getName]]} {
        if {$length} {
          lappend chains [list $index $length $first $last]
        }
        break
      }
      dict set visited [$next getName] 1
      incr length
      if {$first eq ""} {
        set first [$next getName]
      }
      set last [$next getName]
      set net [[$next findITerm Q] getNet]
    }
  }
  set listing [open $file w]
  foreach chain [lsort -integer -index 0 $chains] {
    puts $listing [string map {\\ ""} [join $chain " "]]
  }
  close $listing
}

# Parasitics extracted by the platform's rules, with the capacitance spread that the sign-off gives
# them: 1.12 at the slow corner and 0.88 at the fast one. The corners' files stay for the views.
proc extract_and_read_parasitics {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/final.spef
  set nominal [open $::build/final.spef]
  set text [read $nominal]
  close $nominal
  if {![regexp {\*C_UNIT 1 PF} $text]} {
    error "extract_and_read_parasitics: $::build/final.spef has no '*C_UNIT 1 PF' line to scale"
  }
  dict for {corner scale} $::capacitance_scale {
    set spef [open $::build/final_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/final_$corner.spef
  }
}

# Detailed routing starts only from a nearly met setup at the slow corner, since repair on a routed
# database is slow. The slack is read with placement parasitics: the global route's estimate reads
# about 0.55 ns worse than the extracted layout in the lane, and the placement estimate, its wires
# scaled to the corner, about 0.1 ns better in the top. ROUTE_WNS_LIMIT in the environment moves the
# floor for a trial run.
proc check_route_start {} {
  set limit [expr {[info exists ::env(ROUTE_WNS_LIMIT)] ? $::env(ROUTE_WNS_LIMIT) : -0.1}]
  estimate_parasitics -placement
  set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  estimate_parasitics -global_routing
  if {$wns < $limit} {
    write_db $::build/grt_held.odb
    error "setup WNS [format %.3f $wns] ns at the slow corner with placement parasitics, under $limit ns: detailed routing not started"
  }
}

# The SRAMs' hold time is over 1 ns at the slow corner, so with their clock at the registers' latency
# every address and data input would need about that much hold repair. The tree builder balances a
# macro's clock pin against the registers less the insertion delay that its Liberty gives, and the
# kit's views give none: for the tree alone, copies of the views that give 'lead' ns put the SRAMs'
# clock that far ahead. Only the tree reads the arc, so timing is unchanged.
proc write_lead_views {lead} {
  set folder $::build/lead_views
  file mkdir $folder
  set arcs ""
  foreach type {min_clock_tree_path max_clock_tree_path} {
    append arcs "\n    timing () {\n      timing_type : $type;\n      timing_sense : positive_unate;"
    append arcs "\n      cell_rise(scalar) { values(\"$lead\"); }\n      cell_fall(scalar) { values(\"$lead\"); }\n    }"
  }
  foreach macro $::macros {
    foreach corner {slow_1p08V_125C fast_1p32V_m55C} {
      set source [open $::sram_dir/lib/${macro}_$corner.lib]
      set text [read $source]
      close $source
      if {![regsub {(pin\(A_CLK\)\s*\{)} $text "\\1$arcs" text]} {
        error "write_lead_views: no pin A_CLK in ${macro}_$corner.lib"
      }
      set copy [open $folder/${macro}_$corner.lib w]
      puts -nonewline $copy $text
      close $copy
    }
  }
  return $folder
}

# Setup repair can string dozens of rebuffer cells one after another on a side branch and then
# fail on that path. Every rebuffer cell that drives or is driven by another alone is taken out, by
# name: remove_buffers with no names would strip every buffer, the clock tree too.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {([llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]])
        || ($driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]])} {
      lappend chained [$inst getName]
    }
  }
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# Late clock arrival at a pin at one corner, in ns, from the timer's report, since the pin properties
# give the worst over the loaded corners.
proc clock_pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock_pin_arrival: no rising arrival at $pin for $corner"
  }
  return $late
}

# register clock pins behind a gate, through the buffers under it
proc clock_gated_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } elseif {[string match sg13g2_*df* $master]} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

proc clock_arrival_range {pins corner} {
  set arrivals [lmap pin $pins {clock_pin_arrival $pin $corner}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Arrival of each gated group against the level's free registers on clk, at the slow and fast
# corners, to the log and to a file. A group outside the free range is marked.
proc clock_gated_table {file} {
  set gated {}
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set pins [clock_gated_registers $inst]
      if {[llength $pins]} {
        set pins [lmap pin $pins {get_pins $pin}]
        lappend rows [$inst getName] $pins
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
  set report [open $file w]
  set ranges {}
  set line [format "%-48s %6d" "free registers" [llength $free]]
  foreach corner {slow fast} {
    dict set ranges $corner [clock_arrival_range $free $corner]
    append line [format "  %s %.3f %.3f" $corner {*}[dict get $ranges $corner]]
  }
  puts $report $line
  puts $line
  set outside 0
  foreach {gate pins} $rows {
    set line [format "%-48s %6d" [string map {\\ ""} $gate] [llength $pins]]
    set within 1
    foreach corner {slow fast} {
      lassign [clock_arrival_range $pins $corner] earliest latest
      lassign [dict get $ranges $corner] free_earliest free_latest
      if {$earliest < $free_earliest || $latest > $free_latest} {
        set within 0
      }
      append line [format "  %s %.3f %.3f" $corner $earliest $latest]
    }
    if {!$within} {
      append line "  outside"
      incr outside
    }
    puts $report $line
  }
  close $report
  puts "gated groups: [expr {[llength $rows] / 2}], [dict size $gated] registers, $outside outside the free range, listed in $file"
}

proc clock_resize {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
