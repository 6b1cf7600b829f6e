# Honshu-SHD functional mode

set clk_period 833
set hclk_period 2500
set crossing_bound $clk_period
# port budgets in ps from the mean clock arrival
array set budget {rec 420 cb 470 res 470 col 380 ahb 1250 scan 380}
source [file join [file dirname [info script]] clocks.sdc]

# scan controls
# Functional mode never shifts the scan chains.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizer in the reset path.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] derates.sdc]
