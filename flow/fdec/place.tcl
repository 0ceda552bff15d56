source flow/fdec/setup.tcl

if {$::env(STAGE) eq "gpl"} {
  load_stage pdn
  set block [ord::get_db_block]

  # Pins of release 1.1's table, as the outline places them. That release placed them with streams in
  # at the west end of the spine and out at its east end, register port, test access, clock and reset
  # north, the clock at the channel between the north lanes, and scan south, and
  # flow/write_pin_table.tcl took the table from its final database.
  place_top_pins

  global_placement -density 0.65 -timing_driven -routability_driven

  # ends of the top's own chains 8 to 15, a buffer for each port where its wire leaves the south
  # channel, so that the stitcher finds them by name; added after global placement, since its
  # repair would take out buffers that drive nothing yet; their nets are named apart from them, since
  # a netlist reader refuses a wire and a cell of one name
  set buffer [[ord::get_db] findMaster sg13g2_buf_2]
  set lane_top [ord::dbu_to_microns [[[find_macro fdec_lane u_lane2] getBBox] yMax]]
  for {set chain 0} {$chain < 8} {incr chain} {
    set port_in [$block findBTerm "scan_in\[[expr {$chain + 8}]\]"]
    set head [odb::dbInst_create $block $buffer chain_in_$chain]
    [$head findITerm A] connect [$port_in getNet]
    [$head findITerm X] connect [odb::dbNet_create $block chain_in_${chain}_net]

    release_port "scan_out\[[expr {$chain + 8}]\]"
    set port_out [$block findBTerm "scan_out\[[expr {$chain + 8}]\]"]

    # The last port keeps the tie net, which synthesis named after the first (scan_out[8]), and a
    # netlist writes that name as the first port's bit, which then has two drivers. It is renamed.
    if {[[$port_out getNet] getName] ne [$port_out getName]} {
      [$port_out getNet] rename "[$port_out getName]_chain"
    }
    set tail [odb::dbInst_create $block $buffer chain_out_$chain]
    [$tail findITerm X] connect [$port_out getNet]
    [$tail findITerm A] connect [odb::dbNet_create $block chain_out_${chain}_net]

    foreach {inst port} [list $head $port_in $tail $port_out] {
      set pin [[lindex [$port getBPins] 0] getBBox]
      $inst setLocation [$pin xMin] [ord::microns_to_dbu [expr {$lane_top + 25.0}]]
      $inst setPlacementStatus PLACED
    }
  }

  # eight chains, stitched by location, enabled from the test data register
  set scan_enable_register [get_cells -filter "ref_name =~ sg13g2_*df*" \
    [get_fanin -to [get_pins u_lane0/scan_en] -flat -only_cells -trace_arcs all]]
  set_dft_config -max_chains 8 -clock_mixing clock_mix \
    -scan_enable_name_pattern "[[sta::sta_to_db_inst $scan_enable_register] getName]/Q" \
    -scan_in_name_pattern "chain_in_{}/X" -scan_out_name_pattern "chain_out_{}/A"
  execute_dft_plan

  # A chain that ends on a register-port flop takes reg_clk into its scan_out port, a crossing in the
  # functional modes. The nearest core flop before such an end moves to the end of its chain.
  set register_clock [[[$block findInst u_reg_clock_mux.u_cell] findITerm X] getNet]
  for {set chain 0} {$chain < 8} {incr chain} {
    set out_pin [[$block findInst chain_out_$chain] findITerm A]
    set order {}
    set net [$out_pin getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
        break
      }
      set flop [$driver getInst]
      lappend order $flop
      set net [[$flop findITerm SCD] getNet]
    }
    set tail [lindex $order 0]
    if {[[$tail findITerm CLK] getNet] ne $register_clock} {
      continue
    }
    set moved ""
    for {set index 1} {$index < [llength $order]} {incr index} {
      if {[[[lindex $order $index] findITerm CLK] getNet] ne $register_clock} {
        set moved [lindex $order $index]
        set after [lindex $order [expr {$index - 1}]]
        break
      }
    }
    if {$moved eq ""} {
      error "chain $chain holds no core flop to end on"
    }
    set before [[$moved findITerm SCD] getNet]
    set moved_q [[$moved findITerm Q] getNet]
    set tail_q [[$tail findITerm Q] getNet]
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect $before
    [$moved findITerm SCD] disconnect
    [$moved findITerm SCD] connect $tail_q
    $out_pin disconnect
    $out_pin connect $moved_q
    puts "chain [expr {$chain + 8}] ended on [$tail getName] of reg_clk: [$moved getName] moved to its end"
  }
  check_supplies global

  estimate_parasitics -placement
  report_stage gpl
  save_stage gpl
} else {
  load_stage gpl

  # ties among their loads, a buffer at every port, then slew, capacitance and fanout
  split_tie_nets $tie_reach

  # A metal-settable bit's tie-high has no load, so the placer leaves it anywhere. It goes beside its
  # tie-low, so that a metal change moves the read input by a short wire.
  set block [ord::get_db_block]
  foreach tie_high [$block getInsts] {
    if {![regexp {^(u_reg_bank\.g_[a-z_]+\\?\[[0-9]+\\?\]\.u_bit\.)u_tiehi$} [$tie_high getName] -> prefix]} {
      continue
    }
    set tie_low [$block findInst ${prefix}u_tielo]
    lassign [$tie_low getLocation] x y
    $tie_high setLocation [expr {$x + [[$tie_low getMaster] getWidth]}] $y
  }
  buffer_ports -inputs -outputs
  estimate_parasitics -placement

  # The mode holds scan enable low, and repair leaves a constant net alone: it is freed for the
  # repair so that its tree gets its buffers.
  set scan_enable [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" \
    [get_fanin -to [get_pins u_lane0/scan_en] -flat -only_cells -trace_arcs all]] -filter "direction == output"]
  unset_case_analysis $scan_enable
  repair_design
  set_case_analysis 0 $scan_enable

  detailed_placement
  optimize_mirroring
  check_placement -verbose
  check_supplies

  estimate_parasitics -placement
  report_stage placed
  save_stage placed
  write_def $build/placed.def
}
