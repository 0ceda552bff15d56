source flow/fdec_lane/setup.tcl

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
scan_replace

# outline of the level's outline file: core_width, core_height, margin_x and margin_y
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# tracks and routing layers
make_cell_tracks
set_routing_layers -signal $signal_layers

# macros, as the outline file arranges them
set coef0 [find_macro RM_IHPSG13_1P_256x48_* *u_coef0*]
set coef1 [find_macro RM_IHPSG13_1P_256x48_* *u_coef1*]
set hist [find_macro RM_IHPSG13_1P_256x64_* *u_hist*]
set grad [find_macro RM_IHPSG13_1P_256x48_* *u_grad*]
place_lane_macros $coef0 $coef1 $hist $grad

# halos and channels
set halo 20.0
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [list $coef0 $coef1 $hist $grad] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 40

# channels that the outline keeps free of cells
block_lane_channels $coef0 $coef1 $hist $grad

# spare groups on the outline's grid, a point for each group of the netlist, each row within 150 um of
# one; the footprint is the two-row cluster with room to spare
place_spare_groups [spare_grid_points $spare_pitch 150.0 50.0 12.0 [dict size [spare_groups]]]

report_design_area
save_stage floorplan
