source flow/fdec_lane/setup.tcl

if {$::env(STAGE) eq "fill"} {
  load_stage eco

  # plain fill cells: the kit's decap cells break M1.b beside some neighbours
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  save_stage fill
} else {
  load_stage fill

  # the database and its views are written before extraction, which drops the router's patches
  save_stage final
  write_def $build/final.def
  write_verilog $build/final.v
  write_scan_chains $build/scan_chains.txt

  extract_and_read_parasitics
  report_stage final
  check_antennas -report_file $build/final_antennas.rpt
}
