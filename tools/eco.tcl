# Routed timing repair

# libraries at both corners and the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set extraction [list -ext_model_file $::env(RCX_RULES)]

# laypnr's timer sees no extracted wires until they are read back, unless -for_timing is given.
# Read the constraints after extraction, so that the port budgets count from the routed tree's mean arrival.
extract_parasitics {*}$extraction -for_timing
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# report before
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# repair and route again
set start [clock seconds]
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args $extraction
puts "eco: repair took [expr {[clock seconds] - $start}] s"

# report after, on a fresh extraction
extract_parasitics {*}$extraction -for_timing
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
check_placement
write_db $::env(ECO_OUTPUT)
