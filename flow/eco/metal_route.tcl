source flow/fdec/setup.tcl

if {$::env(STAGE) eq "metal_route"} {
  # The session is read from DEF, in which every net but the changed ones is special wiring
  # (flow/eco/metal_def.py hold). The router neither moves nor rips up special wiring, and routes
  # around it; regular nets near a change, clock trunks included, it would move, whatever their wire
  # type. Such a session read from the database is known to crash (the sign-off tool's notes on
  # closing, ECOs).
  read_layouts $macros $block_lefs
  read_def $build/metal_hold.def
  set block [ord::get_db_block]
  set listing [open $build/eco_nets.txt]
  set names [split [string trim [read $listing]] \n]
  close $listing
  set regular [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : [$net getName]}}]
  if {[lsort $regular] ne [lsort $names]} {
    error "metal route: the regular nets of metal_hold.def are not the ECO list"
  }

  # Metal1 to Metal4 only: Via4 and every mask above it are held
  set_routing_layers -signal Metal2-Metal4
  global_route -congestion_report_file $build/metal_congestion.rpt -verbose
  detailed_route -output_drc $build/metal_drc.rpt \
    -droute_end_iter 64 -verbose 1

  # Antennas are repaired by a jump to a higher layer within Metal4, never by a diode, which would
  # be a new cell.
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -jumper_only -iterations 1
    detailed_route -output_drc $build/metal_drc.rpt \
      -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $build/metal_antennas.rpt
  set antennas [check_antennas]
  set report [open $build/metal_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  set open_nets [lmap name $names {
    set net [$block findNet $name]
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" ? $name : [continue]}
  }]
  puts "metal route: [llength $names] nets, $violations router violations, $antennas antenna violations,\
    [llength $open_nets] without wires"
  if {$violations || $antennas || [llength $open_nets]} {
    error "metal route: not clean, see $build/metal_drc.rpt and $build/metal_antennas.rpt"
  }
  write_def $build/metal_routed.def
} else {
  # the spliced layout: the database, netlist and chains before extraction, which drops the
  # router's patches
  set timing_corners {slow fast}
  read_timing $macros $block_libs
  read_layouts $macros $block_lefs
  read_def $build/metal_final.def
  source flow/eco/metal_lib.tcl

  # A block read from DEF takes the rows' extent as its core; the start's core comes back.
  set outline [open $build/metal_start.outline]
  foreach line [split [string trim [read $outline]] \n] {
    lassign $line kind x1 y1 x2 y2
    if {$kind eq "core"} {
      [ord::get_db_block] setCoreArea [odb::new_Rect $x1 $y1 $x2 $y2]
    }
  }
  close $outline
  write_outline $build/final.outline

  # the spares and ties that the start held dont_touch, as it held them
  set listing [open $build/metal_dont_touch.txt]
  set kept 0
  foreach name [split [string trim [read $listing]] \n] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "metal final: dont_touch cell $name is not in the final layout"
    }
    $inst setDoNotTouch 1
    incr kept
  }
  close $listing
  puts "metal final: $kept cells dont_touch as at the start"
  set_rc
  set ::clock_tree_built 1
  read_sdc $sdc
  save_stage final
  write_def $build/final.def
  write_verilog $build/final.v
  write_scan_chains $build/scan_chains.txt $build/../fdec_lane/scan_chains.txt

  extract_and_read_parasitics
  report_stage final
  check_antennas -report_file $build/final_antennas.rpt
}
