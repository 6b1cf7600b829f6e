# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree runs on M5 and above, so estimate its wires at M5's resistance rather than the platform's average.
set_wire_rc -clock -layer M5
