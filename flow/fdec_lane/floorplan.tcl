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

# Outline of release 1.1, which was the content at 52% once repair had grown the cells by about 8%, 1.4
# wide to 1 high, never narrower than the coefficient row (two 596.48 um macros with a 40 um channel
# between them). Later releases keep it, so that the top, its pins and its supply taps stay as they are.
set core_width 1262.40
set core_height 903.42
set margin_x 4.80
set margin_y 3.78
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# tracks and routing layers
make_cell_tracks
set_routing_layers -signal $signal_layers

# macros
# Every macro has its pins on the bottom edge in N. The coefficient macros line the north edge
# facing south, the history macro lines the south edge flipped to face north, and the gradient
# macro stands on the east edge turned to face west.
set core [ord::get_db_core]
set core_width [expr {[ord::dbu_to_microns [$core dx]]}]
set core_height [expr {[ord::dbu_to_microns [$core dy]]}]
set macro_height 118.78
set coef_width 596.48
set grad_gap 40.0

set coef0 [find_macro RM_IHPSG13_1P_256x48_* *u_coef0*]
set coef1 [find_macro RM_IHPSG13_1P_256x48_* *u_coef1*]
set hist [find_macro RM_IHPSG13_1P_256x64_* *u_hist*]
set grad [find_macro RM_IHPSG13_1P_256x48_* *u_grad*]
set row_top [expr {$core_height - $macro_height}]
place_instance $coef0 0 $row_top R0
place_instance $coef1 [expr {$core_width - $coef_width}] $row_top R0
place_instance $hist 0 0 MX
place_instance $grad [expr {$core_width - $macro_height}] [expr {$row_top - $grad_gap - $coef_width}] R270

# halos and channels
set halo 20.0
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [list $coef0 $coef1 $hist $grad] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 40

# no cells between the coefficient macros, nor between them and the gradient macro
set coef0_box [$coef0 getBBox]
set coef1_box [$coef1 getBBox]
set grad_box [$grad getBBox]
odb::dbBlockage_create [ord::get_db_block] [$coef0_box xMax] [$coef0_box yMin] [$coef1_box xMin] [$coef0_box yMax]
odb::dbBlockage_create [ord::get_db_block] [$grad_box xMin] [$grad_box yMax] [$grad_box xMax] [$coef1_box yMin]

# spare groups on a 200 um grid, each row within 150 um of one; the footprint is the two-row
# cluster with room to spare
place_spare_groups [spare_grid_points 200.0 150.0 50.0 12.0]

report_design_area
save_stage floorplan
