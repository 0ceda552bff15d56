source flow/fdec/setup.tcl

read_layouts $macros $block_lefs
read_timing $macros $block_libs
read_verilog $build/synth.v
link_design $design
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use

keep_spare_cells

# buffers of synthesis; repair rebuilds the trees it needs
# Every flop has a reset pin, and one tie cell holds those of the flops without a reset: repair
# buffers that net like any other, where a tie for each flop would add thousands of cells.
remove_buffers

# scan flops, before the grid
# The test data register, every flop on tck, stays off the chains: it sets scan enable and test mode.
set test_data_register [all_registers -cells -clock tck]
set_dont_touch $test_data_register
scan_replace
unset_dont_touch $test_data_register

# outline: the lanes 2 x 2 around a spine, whose height comes from the outline file
set lane_master [[ord::get_db] findMaster fdec_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
# margins: the supply trunks west and east, the wires from the pins to the channels north and south
set channel 30.24
set margin_x 30.24
set margin_y 45.36
set halo 20.0
set core_width [expr {2 * $lane_width + $channel}]
set spine [spine_height $core_width]
set core_height [expr {2 * $lane_height + $spine}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# tracks and routing layers
make_cell_tracks
set_routing_layers -signal $signal_layers

# lanes: the north-west one as drawn, the others mirrored, so that all pins meet at the centre
set north [expr {$core_height - $lane_height}]
set east [expr {$lane_width + $channel}]
place_instance [find_macro fdec_lane u_lane0] 0 $north R0
place_instance [find_macro fdec_lane u_lane1] $east $north MY
place_instance [find_macro fdec_lane u_lane2] 0 0 MX
place_instance [find_macro fdec_lane u_lane3] $east 0 R180

# spine macros clear of the lanes' pins: the reference buffer at the north-west facing south,
# the received buffer at the south-east facing north
set spine_bottom $lane_height
set spine_top [expr {$spine_bottom + $spine}]
set buffer_width 784.48
set buffer_height 118.78
set ref_buf [find_macro RM_IHPSG13_1P_256x64_* *u_ref_buf*]
set rcv_buf [find_macro RM_IHPSG13_1P_256x64_* *u_rcv_buf*]
place_instance $ref_buf 0 [expr {$spine_top - $halo - $buffer_height}] R0
place_instance $rcv_buf [expr {$core_width - $buffer_width}] [expr {$spine_bottom + $halo}] MX

# halos, and plain channels between the lanes
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 40

set block [ord::get_db_block]
set west_lanes [[find_macro fdec_lane u_lane0] getBBox]
set east_lanes [[find_macro fdec_lane u_lane1] getBBox]
set south_lanes [[find_macro fdec_lane u_lane2] getBBox]
odb::dbBlockage_create $block [$west_lanes xMax] [$west_lanes yMin] [$east_lanes xMin] [$west_lanes yMax]
odb::dbBlockage_create $block [$west_lanes xMax] [$south_lanes yMin] [$east_lanes xMin] [$south_lanes yMax]

# spare groups on the outline's grid, a point for each group of the netlist, each row within 150 um of
# one; the footprint is the two-row cluster with room to spare
place_spare_groups [spare_grid_points $spare_pitch 150.0 50.0 12.0 [dict size [spare_groups]]]

report_design_area
save_stage floorplan
