yosys -import
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $cells
foreach source $::env(SOURCES) {
  read_verilog -sv $source
}
synth -top $::env(TOP) -flatten
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $cells
abc -liberty $cells
opt_clean -purge
write_verilog -noattr -noexpr $::env(OUT)
