# Honshu-SHD scan shift mode

set clk_period 5000
set hclk_period 5000
set crossing_bound $clk_period
# port budgets in ps from the mean clock arrival
array set budget {rec 2000 cb 2000 res 2000 col 2000 ahb 2000 scan 2000}
source [file join [file dirname [info script]] clocks.sdc]

# scan controls
# Shift mode holds every scan flip-flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizer so that rst_n controls the core reset directly.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] derates.sdc]
