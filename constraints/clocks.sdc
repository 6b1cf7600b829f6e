# Clocks and crossings

# core clock
set clk_setup_uncertainty 28
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# crossings between clk and hclk
# clk and hclk are asynchronous: bound the synchronizer and handshake paths from clk to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# clk and hclk are asynchronous: bound the synchronizer and handshake paths from hclk to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# clk and hclk are asynchronous, so hold between them has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# clk and hclk are asynchronous, so hold between them has no fixed edge to check against.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
