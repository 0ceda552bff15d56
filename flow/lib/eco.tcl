# pins over a slew or capacitance limit at a corner, as a list of pin name and value for each check,
# the worst first
proc limit_violations {corner} {
  sta::redirect_string_begin
  report_check_types -scenes $corner -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set found {slew {} capacitance {}}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> check]} {
      continue
    }
    if {[regexp {^\s*(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)$} $line -> pin value]} {
      dict lappend found $check $pin $value
    }
  }
  return $found
}

# Slew, capacitance and timing at each corner, with scan enable held as the functional SDC holds it,
# to the log and to $build/$name.checks
proc report_limits {name} {
  set file $::build/$name.checks
  close [open $file w]
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_slew -max_capacitance -violators >> $file
    set line $corner
    dict for {check violations} [limit_violations $corner] {
      append line [format " %s_violations %d worst_%s %s" $check [expr {[llength $violations] / 2}] $check \
        [expr {[llength $violations] ? [lindex $violations 1] : "-"}]]
    }
    set scene [sta::find_scene $corner]
    append line [format " setup_wns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts $line
    set report [open $file a]
    puts $report $line
    close $report
  }
}

# Violations in a detailed router's report, one 'violation type' line each; a missing report counts
# as a failure.
proc route_violations {file} {
  if {![file exists $file]} {
    error "route_violations: no router report $file"
  }
  set report [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}

# master, location and orientation of every cell
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# the instance pins of every net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# Cells that repair added or resized are legalized around the others, which are locked and given
# their own status back after. Every net whose pins changed or moved loses its wires and is routed
# again. Returns the counts of inserted, resized, moved and removed cells and of rerouted nets.
proc place_and_route_changes {cells_before pins_before} {
  set block [ord::get_db_block]

  # legalization
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name]
        eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  global_connect

  # changed cells and nets
  set cells_after [cell_states]
  set changed {}
  set inserted 0
  set resized 0
  set moved 0
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr inserted
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      incr resized
    } elseif {[dict get $cells_before $name] ne $state} {
      incr moved
    } else {
      continue
    }
    dict set changed $name 1
  }
  set removed [llength [lmap name [dict keys $cells_before] {
    expr {[dict exists $cells_after $name] ? [continue] : $name}
  }]]

  set touched 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      set moved_pin 0
      foreach pin $pins {
        if {[dict exists $changed [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
          set moved_pin 1
          break
        }
      }
      if {!$moved_pin} {
        continue
      }
    }
    incr touched
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $inserted cells inserted, $resized resized, $moved moved, $removed removed, $touched nets touched"

  global_route -end_incremental -congestion_report_file $::build/eco_congestion.rpt -verbose

  # detailed route, and antenna repair, which reroutes the nets it touches
  detailed_route -output_drc $::build/eco_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $::build/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $::build/eco_antennas.rpt
  set violations [route_violations $::build/eco_drc.rpt]
  if {$violations} {
    error "detailed route ended with $violations violations, listed in $::build/eco_drc.rpt"
  }
  return [list $inserted $resized $moved $removed $touched]
}

# Hold repair keeps 0.06 ns, since the router also reroutes clock nets beside the new cells, which
# moved one leaf's clock by 0.04 ns. A level's script may ask for more.
set hold_margin [expr {[info exists ::eco_hold_margin] ? $::eco_hold_margin : 0.06}]

proc hold_ends_under_margin {} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $ends
}

# worst hold slack at an endpoint pin, and the pins and masters of its path
proc hold_path {name} {
  set end [lindex [find_timing_paths -to [sta::find_pin $name] -path_delay min] 0]
  set cells {}
  foreach pin [[$end path] pins] {
    if {[sta::Pin_is_top_level_port $pin]} {
      lappend cells [get_full_name $pin] port
    } else {
      lappend cells [get_full_name $pin] [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    }
  }
  return [list [get_property $end slack] $cells]
}

# Hold repair re-estimates each net that it tries from its routed wires and the estimate's layer
# values, which can read an endpoint as repaired with nothing changed: a lane endpoint at 0.042 ns by
# extraction read 0.106 ns after a repair that added nothing. Every endpoint that the extraction put
# under the margin and whose path the repair left as it was is repaired once more, its margin raised
# by the difference between the two readings.
proc repair_hold_pass {} {
  set extracted {}
  foreach {name slack} [hold_ends_under_margin] {
    dict set extracted $name [list $slack [lindex [hold_path $name] 1]]
  }
  repair_timing -hold -hold_margin $::hold_margin -verbose
  dict for {name state} $extracted {
    lassign $state slack cells
    lassign [hold_path $name] estimated now
    if {$estimated >= $::hold_margin && $now eq $cells} {
      set margin [expr {$::hold_margin + $estimated - $slack}]
      puts [format "hold at %s: %.3f ns extracted, %.3f ns estimated, repaired to %.3f ns" $name $slack $estimated $margin]
      rsz::repair_hold_pin [sta::find_pin $name] 0.0 [sta::time_ui_sta $margin] 0 0.2 10000
    }
  }
}

# hold repair with scan enable free, then again with a level's test mode set
proc repair_hold {} {
  repair_hold_pass
  set test_mode [test_mode_pins]
  if {[llength $test_mode]} {
    set_case_analysis 1 $test_mode
    repair_hold_pass
    set_case_analysis 0 $test_mode
  }
}

# Hold endpoints under the margin in the settings that repair_hold uses, as their count and the worst
# hold slack in ns
proc hold_misses {} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set ends [hold_ends_under_margin]
  set test_mode [test_mode_pins]
  if {[llength $test_mode]} {
    set_case_analysis 1 $test_mode
    lappend ends {*}[hold_ends_under_margin]
    set_case_analysis 0 $test_mode
  }
  set names {}
  foreach {name slack} $ends {
    dict set names $name 1
    set worst [expr {min($worst, $slack)}]
  }
  return [list [dict size $names] $worst]
}

# The SDC counts the port budgets from the mean clock arrival at the registers as it is read, so it is
# read after the extracted parasitics, as the sign-off reads it. After the placement estimate the
# reference pin followed the estimate, and hold at the top's input ports moved by 0.02 ns with it.
proc load_routed {stage} {
  read_timing $::macros $::block_libs
  read_db $::build/$stage.odb
  set_rc
  set ::clock_tree_built 1
  estimate_parasitics -placement
  if {$::env(STAGE) eq "eco_parasitics"} {
    extract_and_read_parasitics
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $::build/final_$corner.spef
    }
  }
  read_sdc $::sdc
  set_dont_use $::dont_use
}

if {$::env(STAGE) eq "eco_parasitics"} {
  # Extraction rewrites every wire and drops the router's patches, so the routed layout is extracted
  # in a session of its own, and the repair reads the files that it leaves.
  load_routed route
  report_limits route
} else {
  # The first round (eco) repairs the routed layout. A later one (eco_round2, eco_round3) repairs the
  # hold that the last reroute lost, on the database that the round before saved and the files that
  # its extraction left.
  set round 1
  regexp {^eco_round([0-9]+)$} $::env(STAGE) -> round
  load_routed [expr {$round == 1 ? "route" : "eco"}]

  set block [ord::get_db_block]
  set cells_before [cell_states]
  set pins_before [net_pins]

  # The routed wires count as blockages in the global router's grid, so the layer adjustments that
  # the global route left in the database are taken off, or the same tracks would count twice.
  set_routing_layers -signal $signal_layers
  set_global_routing_layer_adjustment $signal_layers 0
  global_route -start_incremental

  # Setup is judged while every net still has its extracted parasitics: a net that repair changes
  # reads up to 0.35 ns slow on its estimate.
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]

  # Scan enable is left free, as in the repair after the tree, so that shift paths get hold repair.
  set scan_enable [scan_enable_pin]
  unset_case_analysis $scan_enable
  lassign [hold_misses] under_before wns_before
  puts [format "round %d: %d hold endpoints under %.2f ns, WNS %.3f ns" $round $under_before $hold_margin $wns_before]

  if {$round == 1} {
    # Slew and capacitance keep 20% at both corners. The SRAMs' input slew limits at the typical
    # corner lie between their slow and fast ones, so the two loaded corners cover it.
    # Test mode is a constant in the mode, and repair leaves a constant net alone, yet its net to the
    # reset bypasses and the register clock mux is long: it is freed for this repair.
    set test_mode [test_mode_pins]
    if {[llength $test_mode]} {
      unset_case_analysis $test_mode
    }
    repair_design -slew_margin 20 -cap_margin 20
    if {[llength $test_mode]} {
      set_case_analysis 0 $test_mode
    }

    # Repair leaves two kinds of net as they are. A tie's net is a constant, yet a long one breaks an
    # SRAM's input slew limit: the tie is moved among its loads, and the placer finds it a site. An
    # SRAM's outputs may drive 0.06 pF, less than some of their extracted wires, which the estimate
    # puts under the limit: a buffer goes beside the output.
    set mended {}
    foreach corner {slow fast} {
      dict for {check violations} [limit_violations $corner] {
        foreach {name value} $violations {
          set net [get_nets -of_objects [sta::find_pin $name]]
          set db_net [sta::sta_to_db_net $net]
          set driver [$db_net getFirstOutput]
          if {[dict exists $mended [$db_net getName]] || $driver eq "NULL"} {
            continue
          }
          set inst [$driver getInst]
          if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set sum_x 0
            set sum_y 0
            set loads 0
            foreach iterm [$db_net getITerms] {
              if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
                incr loads
              }
            }
            $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
            puts "tie [$inst getName] moved among its $loads loads, $check $value at $name"
          } elseif {[[$inst getMaster] isBlock]} {
            lassign [$driver getAvgXY] found x y
            insert_buffer -net $net -buffer_cell sg13g2_buf_2 -buffer_name eco_buffer -net_name eco_net \
              -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            puts "output [$inst getName]/[[$driver getMTerm] getName] buffered, $check $value at $name"
          } else {
            continue
          }
          dict set mended [$db_net getName] 1
        }
      }
    }
  }

  repair_hold
  lassign [hold_misses] under_repaired wns_repaired

  if {$round == 1} {
    # Setup is repaired by sizing and pin swaps, after the other repairs, since the incremental global route
    # fails on the next repair after a resize (RSZ-0074). Endpoints that only the estimate of a changed
    # net puts under the margin are sized too. A miss of more than 0.3 ns is left to the stages before
    # routing, since sizing it away here would touch too many nets.
    if {$setup_wns < 0.0 && $setup_wns > -0.3} {
      repair_timing -setup -setup_margin 0.03 -repair_tns 100 -sequence "sizeup,swap" -max_passes 50 -verbose
    } elseif {$setup_wns < 0.0} {
      puts [format "setup WNS %.3f ns at the slow corner, left to the stages before routing" $setup_wns]
    }

    # arrival of each gated group against the free registers on the extracted layout
    clock_gated_table $build/eco_gated.rpt
  }
  set_case_analysis 0 $scan_enable

  lassign [place_and_route_changes $cells_before $pins_before] inserted resized moved removed rerouted

  # the database is written before extraction, which rewrites the wires
  save_stage eco

  extract_and_read_parasitics
  report_stage eco
  report_limits eco
  unset_case_analysis $scan_enable
  puts [format "fast hold with scan enable free: WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

  # Each round adds a line to eco_hold.rpt, and make starts another round while the last line's
  # under_after is above zero.
  lassign [hold_misses] under_after wns_after
  set line [format "round %d under_before %d wns_before_ns %.3f under_repaired %d wns_repaired_ns %.3f\
    inserted %d resized %d moved %d removed %d rerouted_nets %d under_after %d wns_after_ns %.3f" \
    $round $under_before $wns_before $under_repaired $wns_repaired \
    $inserted $resized $moved $removed $rerouted $under_after $wns_after]
  puts $line
  set report [open $build/eco_hold.rpt [expr {$round == 1 ? "w" : "a"}]]
  puts $report $line
  close $report
}
