# core clock: 150 MHz (release 2.0 on; 135 MHz, 7.407 ns, before), slowed to 25 MHz for scan shift
if {$mode eq "scan_shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  set_clock_uncertainty -setup 1.2 [get_clocks clk]
} else {
  create_clock -name clk -period 6.666 [get_ports clk]
  set_clock_uncertainty -setup 0.22 [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]
