# core clock: 150 MHz (release 2.0 on; 135 MHz, 7.407 ns, before), slowed to 25 MHz for scan shift
if {$mode eq "scan_shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  set_clock_uncertainty -setup 1.2 [get_clocks clk]
} else {
  create_clock -name clk -period 6.666 [get_ports clk]
  set_clock_uncertainty -setup 0.22 [get_clocks clk]
}

# register port, 50 MHz
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]

# test access, 20 MHz
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]

set_clock_uncertainty -hold 0.05 [all_clocks]
