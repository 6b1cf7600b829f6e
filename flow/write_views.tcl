# Stage views

set stage $::env(STAGE)
read_db $stage.odb
write_def $stage.def
if {$::env(STAGE_NETLIST)} { write_verilog $stage.v }
