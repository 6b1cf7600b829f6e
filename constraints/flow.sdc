# Honshu-SHD layout constraints

set clk_period 833
set hclk_period 2500
set crossing_bound $clk_period
# port budgets in ps from the mean clock arrival
array set budget {rec 420 cb 470 res 470 col 380 ahb 1250 scan 380}
source [file join [file dirname [info script]] clocks.sdc]

# scan controls
# The reset bypass only matters in shift mode, where rst_n is bounded as an asynchronous input.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]

# The layout leaves scan_en free, so that shift paths get hold repair and scan_en gets a buffer tree.
# Its budget is only the tree's own delay, since neither sign-off mode lets scan_en switch.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

source [file join [file dirname [info script]] derates.sdc]
