# Clock arrival of the release 1.3.1 flag against the residual port registers, one corner a session:
# BUILD_DIR (the changed top), CORNER, FLAG (the flag's instance), OUTPUT
source flow/fdec/setup.tcl

set corner $::env(CORNER)
set timing_corners [list $corner]
read_timing $macros $block_libs
read_db $build/final.odb
set_rc
set ::clock_tree_built 1
read_spef -corner $corner $build/final_$corner.spef
read_sdc $sdc

# the residual port registers: the flops behind the res_* outputs and the flops that res_ready reaches
set block [ord::get_db_block]
set registers {}
foreach port [get_ports res_*] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "output"} {
    set cells [get_fanin -to $port -flat -only_cells -startpoints_only]
  } else {
    set cells [get_fanout -from $port -flat -only_cells -endpoints_only]
  }
  foreach cell $cells {
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
}
set flag $::env(FLAG)
dict unset registers $flag
if {![dict size $registers]} {
  error "flag arrival: no residual port registers found"
}

set arrivals [lmap name [dict keys $registers] {clock_pin_arrival [get_pins $name/CLK] $corner}]
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
set own [clock_pin_arrival [get_pins $flag/CLK] $corner]
set output [open $::env(OUTPUT) w]
puts $output [format "%s %d residual port registers %.3f to %.3f ns, flag %s %.3f ns, %s" $corner \
  [dict size $registers] $low $high $flag $own \
  [expr {$own >= $low && $own <= $high ? "within" : [format "%.3f ns outside" [expr {$own < $low ? $low - $own : $own - $high}]]}]]
close $output
