yosys -import

set work $::env(ENABLES_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# kit cells and macros as black boxes
read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}

# The top is read with its lanes black-boxed and the lane on its own, as the two levels are built,
# so that no constant or duplicate flop is shared across the lane boundary before the final flatten.
set slang_args [list -D SYNTHESIS --ignore-assertions]
read_slang --top fdec --blackboxed-module fdec_lane {*}$slang_args {*}$::env(RTL_FILES)
foreach {line name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:fdec_lane]] {
  setparam -unset $name t:fdec_lane
}
delete =fdec_lane
read_slang --top fdec_lane {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top fdec

# read_slang names each register's flop after the register
tee -q -o $work/registers.txt select -list {t:$*dff*} {t:$*dlatch*}

# coarse synthesis up to the load enables, without FSM recoding or technology mapping
yosys proc
opt_expr
opt_clean
opt -nodffe -nosdff
wreduce
peepopt
opt_clean
memory -nomap
opt_clean
memory_map

# A synchronous reset is kept in the enable rather than as an $sdff reset pin, so that every
# enable is the condition under which the flop can change, which is what a clock gate needs.
opt -full -nosdff
wreduce
opt_clean
opt_dff -nosdff

# single-bit flops, so that bits with the same inputs merge as they do in synthesis
simplemap {t:$*dff*}
opt_merge
opt_dff -nosdff
opt_clean

flatten

# write_verilog has no expression for a bitwise multiplexer
simplemap {t:$bwmux}
opt_clean
tee -q -o $work/stat.txt stat
write_json $work/flat.json
write_verilog -norename -noattr $work/flat.v
