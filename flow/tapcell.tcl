# Taps and end caps

# Cut rows under each SRAM and its halo, as the SRAM placement set it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x 0
set halo_y 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [$inst getHalo]
    if {$halo eq "NULL"} { utl::error FLW 921 "SRAM [$inst getName] has no halo" }
    set halo_x [expr {max($halo_x, [$halo xMin] / double($dbu))}]
    set halo_y [expr {max($halo_y, [$halo yMin] / double($dbu))}]
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y
