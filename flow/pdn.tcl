# Power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, M6 and M7, mesh on M8 and M9. The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20 -offset 4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20 -offset 4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Join M6 to the mesh through M7 straps. Stacks from M5 straight to M8 were built under only half of the M8
# straps, which left the south half of the core fed sideways and 7% short at sign-off.
# Space the V6 and V7 cuts to the deck's 45 nm rule; the default arrays stand 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
# Space the V8 cuts wider than the default arrays, which break the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The core M5 straps cross the SRAMs' M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
