yosys -import

set design $::env(DESIGN)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# the RTL's hierarchy with its drivers, for the unit of every named net
read_liberty -lib $cell_lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}
set slang_args [list --keep-hierarchy --top $design -D SYNTHESIS --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
yosys proc
write_json $::env(OUTPUT)
