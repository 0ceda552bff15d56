# electrical boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# sample streams
set stream_inputs [get_ports -filter "direction == input" {ref_* rcv_* res_*}]
set stream_outputs [get_ports -filter "direction == output" {ref_* rcv_* res_*}]
set_input_delay {*}$core -max 3.3 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.7 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# register port, on clk through its clock mux in test mode
if {$mode in {func mbist}} {
  set register [at_mean_arrival reg_clk]
  set register_input 8.0
  set register_output 8.0
} else {
  set register $core
  set register_input 3.3
  set register_output 3.7
}
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max $register_input $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max $register_output [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0.0 [get_ports {reg_ack reg_rdata*}]

# test access
set tap [at_mean_arrival tck]
set tap_inputs [get_ports -filter "direction == input" tap_*]
set_input_delay {*}$tap -max 20.0 $tap_inputs
set_input_delay {*}$tap -min 0.0 $tap_inputs
# tap_tdo changes on the rising edge of tck and the test access port retimes it to the falling edge,
# as IEEE 1149.1 requires of TDO, so its 20 ns count against the falling edge: 5 ns after the rising one
set_output_delay {*}$tap -clock_fall -max 20.0 [get_ports tap_tdo]
set_output_delay {*}$tap -clock_fall -min 0.0 [get_ports tap_tdo]

# scan chains
# In shift they take 16 ns each way at 25 MHz. In the other modes the tester neither drives nor
# samples them, and they run from the lanes across the spine to the south edge: their paths keep a
# 20 ns bound there in place of a budget on the core clock.
set chain_delay [expr {$mode eq "scan_shift" ? 16.0 : 0.0}]
set_input_delay {*}$core -max $chain_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $chain_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
if {$mode ne "scan_shift"} {
  set_max_delay 20.0 -from [get_ports scan_in*]
  set_max_delay 20.0 -to [get_ports scan_out*]
}

# resets of the core and the register port
# rst_n and reg_rst_n are asynchronous: their assertion clears at once, and their release passes the
# reset synchronizers of both domains, or in test mode reaches the flops under the tester's control.
# Their paths keep a 7 ns bound and have no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
