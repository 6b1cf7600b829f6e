# Timing view of one corner

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
source $::env(LAYER_PARASITICS_FILE)

# extract the routed wires
# The kit has one set of extraction rules, so the SPEF files of the three corners differ only by rounding.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# read the functional mode behind the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# write the model
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_CELL) $::env(VIEWS_LIBERTY)
