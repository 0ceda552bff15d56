# Paths between clk and reg_clk are the register port's level request and acknowledge, each into a
# two-flop synchronizer, and its address, write data and read data, held by the handshake until the
# far side has seen the request. Paths between tck and clk are memory test start into a two-flop
# synchronizer, memory test done into another, and memory test fail, which tck takes as data once the
# synchronized done has risen; scan enable and test mode are constant by case analysis in every mode.
#
# Each of these paths is bound to 6.0 ns, under the core period of 6.666 ns by its 0.22 ns setup
# uncertainty and the capturing flop's setup time. reg_clk and tck reach their registers before clk
# reaches its own, so a change launched at a rising edge of reg_clk or tck is taken by a clk register at
# the first or the second rising edge of clk after that edge, and one launched by clk is taken at the
# first or the second edge of the slower clock. The interface gives its cycle counts across these
# crossings for both cases. Hold is not checked, since the clocks are asynchronous.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# the same 6.0 ns bound and no hold check between tck and clk
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
