yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The first synthesis ran before flow/synth.tcl existed, with a plain mapping for the top and an
# area-then-size ABC script for the lane. Both are kept here as they ran, so that its counts can be
# divided by unit.
if {$design eq "fdec"} {
  read_liberty -lib $cell_lib
}
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}
set slang_args [list --top $design]
if {$design eq "fdec_lane"} {
  lappend slang_args --ignore-assertions -G MULTIPLIERS=1
}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

if {$design eq "fdec"} {
  chformal -remove
  synth -top $design -flatten
  dfflibmap -liberty $cell_lib
  abc -liberty $cell_lib -D 7400
} else {
  synth -top $design -flatten -noabc
  dfflibmap -liberty $cell_lib
  set script [open $out/abc.script w]
  puts $script "strash\nmap\nbuffer\ntopo\nupsize\ndnsize"
  close $script
  set constraints [open $out/abc.constr w]
  puts $constraints "set_driving_cell sg13g2_buf_1\nset_load 6.0"
  close $constraints
  abc -script $out/abc.script -constr $out/abc.constr -D 7407 -liberty $cell_lib
}
opt_clean

tee -o $out/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr $out/synth.v
