source flow/fdec/setup.tcl

# one corner in this session, so that its view gets that corner's delays alone
set corner $::env(CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_$macro_corner.lib
}
read_liberty $lane_views/fdec_lane_$corner.lib
read_db $build/final.odb
read_spef $build/final_$corner.spef

# clocks alone, in functional mode, for the same reason as the lane's views
set mode func
source constraints/fdec/clocks.sdc
set_propagated_clock [all_clocks]

file mkdir $build/views
write_timing_model -library_name fdec_$corner -cell_name fdec $build/views/fdec_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/fdec.lef
}
