# After global placement

source $::env(FLOW_DIR)clock_gates.tcl
source $::env(FLOW_DIR)spares.tcl
source $::env(FLOW_DIR)scan_stitch.tcl

# Join the new cells' supply pins to the grid.
global_connect
