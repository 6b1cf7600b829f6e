# Honshu-SHD views constraints

# The views carry the functional mode. Its constraints are read with set_driving_cell switched off, because a
# driving cell on a clock port would be counted into every arc of the timing models.
rename set_driving_cell port_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. .. constraints func.sdc]
rename set_driving_cell {}
rename port_driving_cell set_driving_cell
