# Stage timing in one mode at one corner

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(STAGE).odb

# Port budgets count from the mean arrival of the built tree, as at sign-off.
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {$tree_built} { set ::clock_tree_built 1 }
set parasitics placement
if {[info exists ::env(TIMING_PARASITICS)]} { set parasitics $::env(TIMING_PARASITICS) }

# Extract routed wires before the constraints are read, so that the reference pins are chosen on real latencies.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
if {$parasitics eq "extracted"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(STAGE).$::env(TIMING_NAME).spef
    read_spef $::env(STAGE).$::env(TIMING_NAME).spef
    file delete $::env(STAGE).$::env(TIMING_NAME).spef
    read_sdc $::env(TIMING_SDC)
} else {
    read_sdc $::env(TIMING_SDC)
    estimate_parasitics -placement
}
if {$tree_built} { set_propagated_clock [all_clocks] }

report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1
if {$tree_built} {
    report_clock_latency
    report_clock_skew
    report_clock_skew -hold
}
