# Constraints of one mode for the chip

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Resolve the port budgets on the built tree, so that the written file needs no helper to be read.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_OUT)
