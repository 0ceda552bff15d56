# electrical boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# bins, configuration and memory test
# Each of these ports has a register beside its pin in the lane and another beside the lane's pin
# in the top. The outside segment is the top's register and its wire through the channel, 3.0 ns
# each way, which leaves 6.666 - 0.22 - 3.0 = 3.45 ns for the lane's own pin-to-register segment.
set data_inputs [get_ports {bin_in_* cfg_* bist_start}]
set data_outputs [get_ports {bin_out_* status_* bist_done bist_fail*}]
set_input_delay {*}$outside -max 3.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 3.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# reset
# rst_n comes from the top's reset synchronizer through buffers, with a release synchronous to clk,
# so it takes the same 3.0 ns as a data input and the lane's flops check recovery and removal.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan chains
# In shift the chain ends are timed at 25 MHz. The top gives its scan ports 16 ns and routes them
# across the spine, so the lane takes 20 ns of the 40 ns period each way.
if {$mode eq "scan_shift"} {
  set chain_delay 20.0
} else {
  set chain_delay 3.0
}
set_input_delay {*}$outside -max $chain_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $chain_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
