# Standard outline of fdec_lane, release 1.1 on: the outline that the Statement of Work names.
#
# Release 1.1 sized the core by outline_core (flow/lib/flow.tcl) from its content: the synthesized cells
# grown by 8% for repair, and the macros, at 52%, 1.4 wide to 1 high, never narrower than the
# coefficient row (two 596.48 um macros with a 40 um channel between them). Later releases keep that
# core, so that the top, its pins and its supply taps stay as they are.
set core_width 1262.40
set core_height 903.42
set margin_x 4.80
set margin_y 3.78

# Every macro has its pins on the bottom edge in N. The coefficient macros line the north edge
# facing south, the history macro lines the south edge flipped to face north, and the gradient
# macro stands on the east edge turned to face west.
proc place_lane_macros {coef0 coef1 hist grad} {
  set core [ord::get_db_core]
  set core_width [expr {[ord::dbu_to_microns [$core dx]]}]
  set core_height [expr {[ord::dbu_to_microns [$core dy]]}]
  set macro_height 118.78
  set coef_width 596.48
  set grad_gap 40.0
  set row_top [expr {$core_height - $macro_height}]
  place_instance $coef0 0 $row_top R0
  place_instance $coef1 [expr {$core_width - $coef_width}] $row_top R0
  place_instance $hist 0 0 MX
  place_instance $grad [expr {$core_width - $macro_height}] [expr {$row_top - $grad_gap - $coef_width}] R270
}

# no cells between the coefficient macros, nor between them and the gradient macro
proc block_lane_channels {coef0 coef1 hist grad} {
  set coef0_box [$coef0 getBBox]
  set coef1_box [$coef1 getBBox]
  set grad_box [$grad getBBox]
  odb::dbBlockage_create [ord::get_db_block] [$coef0_box xMax] [$coef0_box yMin] [$coef1_box xMin] [$coef0_box yMax]
  odb::dbBlockage_create [ord::get_db_block] [$grad_box xMin] [$grad_box yMax] [$grad_box xMax] [$coef1_box yMin]
}

# spare groups on a 200 um grid
set spare_pitch 200.0

# sizing recovery stops at 0.22 ns of setup slack by the placement estimate
set recovery_floor 0.22

# a tie's loads in groups of eight, as release 1.3 split them
set tie_reach 0.0
