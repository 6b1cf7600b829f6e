# Paths through the functional ECO

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(STAGE).odb
set ::clock_tree_built 1

# extracted wires first, then the constraints, as for the stage reports
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE).$::env(TIMING_NAME).eco.spef
read_spef $::env(STAGE).$::env(TIMING_NAME).eco.spef
file delete $::env(STAGE).$::env(TIMING_NAME).eco.spef
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# the new cells and the flip-flops that they feed
set gates [get_cells eco_*]
set flops [get_cells {u_regs.in_flight* u_regs.idle* u_regs.u_idle_sync.* u_regs.read_data?0?$* u_regs.read_data?1?$*}]
puts "eco paths: [llength $gates] gates, [llength $flops] flip-flops"
if {[llength $gates] == 0 || [llength $flops] != 11} { error "eco paths: the ECO's cells were not found" }

# worst paths through the new gates, and into the new and changed flip-flops
report_checks -path_delay max -through $gates -group_path_count 3 -format end
report_checks -path_delay min -through $gates -group_path_count 3 -format end
report_checks -path_delay max -to $flops -group_path_count 3 -format end
report_checks -path_delay min -to $flops -group_path_count 3 -format end
report_checks -path_delay max -through $gates -digits 1
report_checks -path_delay min -to $flops -digits 1
