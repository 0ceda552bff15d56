source flow/fdec/setup.tcl

load_stage repair

# a diode beside every gate that a lane drives, for the lane's wire out of its pin
set lane_loads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fdec_lane"} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend lane_loads $iterm
      }
    }
  }
}
puts "lane output diodes [add_edge_diodes $lane_loads lane_diode]"
detailed_placement
check_placement -verbose

# The diodes went in by odb, past the estimator, whose repair would then stop on EST-0104: the
# estimate is made afresh.
estimate_parasitics -placement

# global route
# Metal2 and Metal3 keep room for pin access and the detailed router, which then converges in
# under half the time that an even adjustment takes. Above them 0.05 is kept: at 0.15 the reorder
# buffers' flop arrays overflowed Metal5 in 48 cells, among its supply straps.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
global_route -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_before_repair

# Hold by the routed estimate, below the margin of the repair after the tree so that only what the
# routes took is added; then slew and capacitance with 30% kept, and setup with no margin, since this
# estimate reads about 0.55 ns worse than the extracted layout. The reorder buffers' read
# multiplexers gather 64 words spread across the spine, and their single-strength and-or gates
# (a22oi_1, nand4_1) drove 0.13 pF at over 1.6 ns, which only a buffer mends. The moved cells are
# routed again. The flow's slew limit of 0.6 ns is left to the repair after the tree: read against
# this estimate it added 278 buffers, and the incremental route after them ran for over 20 minutes.
set scan_enable [scan_enable_pin]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_hold.rpt
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt
set_case_analysis 0 $scan_enable

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build/grt_antennas.rpt

estimate_parasitics -global_routing
report_stage grt
check_route_start
save_stage grt
