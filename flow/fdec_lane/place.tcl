source flow/fdec_lane/setup.tcl

# The free spot of a row nearest to x for a cell of the given width, as {x cost}, or {} when the row
# has none. Taken spans of each row are kept in the dict 'taken' by row name.
proc free_spot {row x width taken blockages} {
  set box [$row getBBox]
  set site [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set low [$box xMin]
  set high [expr {[$box xMax] - $width}]
  set spans [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
  foreach blockage $blockages {
    if {[$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
      lappend spans [list [$blockage xMin] [$blockage xMax]]
    }
  }
  set candidates [list $x]
  foreach span $spans {
    lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
  }
  set best {}
  foreach candidate $candidates {
    set candidate [expr {min(max($candidate, $low), $high)}]
    set steps [expr {double($candidate - $origin) / $site}]
    set candidate [expr {$origin + $site * int($candidate < $x ? floor($steps) : ceil($steps))}]
    if {$candidate < $low || $candidate > $high} {
      continue
    }
    set free 1
    foreach span $spans {
      if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($candidate - $x) < abs([lindex $best 0] - $x))} {
      set best [list $candidate [expr {abs($candidate - $x)}]]
    }
  }
  return $best
}

if {$::env(STAGE) eq "gpl"} {
  load_stage pdn

  # Pins where release 1.1 has them, on the south edge east of the history macro, facing the transform
  # core of the top. flow/write_pin_table.tcl took the table from that release's final database.
  source flow/fdec_lane/pins.tcl

  # Read data registers beside their macro pins
  # Every SRAM output pin drives 64 fF at most, and the placer pulled these registers up to 280 um
  # towards their logic, where the extracted wire exceeded the limit. Each register is fixed at the
  # free spot nearest its pin before global placement, and released once the rest is placed.
  set block [ord::get_db_block]
  set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
  set taken {}
  set read_registers {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach output [$macro getITerms] {
      if {![string match A_DOUT* [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [$output getAvgXY] found pin_x pin_y
      foreach load [[$output getNet] getITerms] {
        set register [$load getInst]
        if {![string match sg13g2_*df* [[$register getMaster] getName]]} {
          continue
        }
        set width [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        set best {}
        foreach row [$block getRows] {
          set spot [free_spot $row [expr {$pin_x - $width / 2}] $width $taken $blockages]
          if {$spot eq ""} {
            continue
          }
          set cost [expr {[lindex $spot 1] + abs([[$row getBBox] yMin] + $height / 2 - $pin_y)}]
          if {$best eq "" || $cost < [lindex $best 2]} {
            set best [list $row [lindex $spot 0] $cost]
          }
        }
        lassign $best row x cost
        dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
        $register setOrient [$row getOrient]
        $register setLocation $x [[$row getBBox] yMin]
        $register setPlacementStatus FIRM
        lappend read_registers $register
      }
    }
  }
  puts "read registers placed [llength $read_registers]"

  global_placement -density 0.60 -timing_driven -routability_driven
  foreach register $read_registers {
    $register setPlacementStatus PLACED
  }

  # two chains from the scan ports, stitched by location
  foreach port [get_ports scan_out*] {
    release_port [get_full_name $port]
  }
  set_dft_config -max_chains 2 -clock_mixing no_mix -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
  execute_dft_plan
  check_supplies global

  estimate_parasitics -placement
  report_stage gpl
  save_stage gpl
} else {
  load_stage gpl

  # ties among their loads, a buffer at every port, then slew, capacitance and fanout
  split_tie_nets $tie_reach
  buffer_ports -inputs -outputs
  estimate_parasitics -placement

  # The mode holds scan enable low, and repair leaves a constant net alone: it is freed for the
  # repair so that its tree gets its buffers.
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  detailed_placement
  optimize_mirroring
  check_placement -verbose
  check_supplies

  estimate_parasitics -placement
  report_stage placed
  save_stage placed
  write_def $build/placed.def
}
