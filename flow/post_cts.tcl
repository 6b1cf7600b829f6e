# After the clock tree

# Read the constraints again, so that port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
repair_timing_helper
detailed_placement
