# SRAM row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# find the SRAMs by master
proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}
set residual [macros_of $block fakeram_256x64]
set codebook [macros_of $block fakeram_256x128]
if {[llength $residual] != 2 || [llength $codebook] != 6} {
    utl::error FLW 901 "expected 2 residual and 6 codebook SRAMs, found [llength $residual] and [llength $codebook]"
}
set master [[$block findInst [lindex $codebook 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set codebook_height [expr {[$master getHeight] / double($dbu)}]
set residual_height [expr {[[[$block findInst [lindex $residual 0]] getMaster] getHeight] / double($dbu)}]

# Size the codebook channels from the row width left over by the seven SRAM columns.
set spare [expr {$core_ux - $core_lx - 7 * $sram_width}]
set channel [expr {floor($spare * $::env(MACRO_CHANNEL_SHARE) / 3 / $site_width) * $site_width}]
set halo [expr {ceil(($core_uy - $core_ly) * $::env(MACRO_HALO_SHARE) / $row_height) * $row_height}]
puts "SRAM row: channel $channel um, halo $halo um"

# Lower an SRAM's bottom edge to the nearest place where its M4 pins lie on the M4 tracks.
set tracks [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
set track_origin [lindex $tracks 0]
set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
proc on_track {bottom master origin step dbu} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
    set bottom [expr {round($bottom * $dbu)}]
    return [expr {($bottom - ($bottom + $centre - $origin) % $step) / double($dbu)}]
}

# residual column at the west end, pins facing east
# An SRAM's lowest pin lies 48 nm above its edge, and M4 must keep 72 nm from a wide shape such as the obstruction
# of the SRAM below, so the stacked SRAMs must not abut. Leave MACRO_STACK_GAP_ROWS rows between them.
set y $core_uy
foreach name $residual {
    set y [on_track [expr {$y - $residual_height}] [[$block findInst $name] getMaster] $track_origin $track_step $dbu]
    place_macro -macro_name $name -location [list $core_lx $y] -orientation MY -exact
    set y [expr {$y - $::env(MACRO_STACK_GAP_ROWS) * $row_height}]
}

# Pair the codebook SRAMs by the bank index in their names; the rest of a name is its channel.
set bank_pattern $::env(SRAM_BANK_LEVEL)
append bank_pattern {\\?\[(\d+)\\?\]}
set pairs {}
foreach name $codebook {
    if {![regexp $bank_pattern $name -> bank]} {
        utl::error FLW 902 "codebook SRAM $name has no $::env(SRAM_BANK_LEVEL) index"
    }
    dict set pairs [regsub $bank_pattern $name "*"] $bank $name
}
if {[dict size $pairs] != 3} { utl::error FLW 903 "expected three codebook channels, found [dict keys $pairs]" }

# Pack the channels at the east end, each pair with bank 0 mirrored on the west and bank 1 on the east,
# pins facing each other across the channel. Neighbouring pairs abut back to back.
set y [on_track [expr {$core_uy - $codebook_height}] $master $track_origin $track_step $dbu]
set x [expr {$core_ux - 3 * (2 * $sram_width + $channel)}]
set channels {}
foreach key [lsort -dictionary [dict keys $pairs]] {
    place_macro -macro_name [dict get $pairs $key 0] -location [list $x $y] -orientation MY -exact
    set x [expr {$x + $sram_width}]
    lappend channels $x
    set x [expr {$x + $channel}]
    place_macro -macro_name [dict get $pairs $key 1] -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $sram_width}]
}

# fix the SRAMs and give each its halo (left, bottom, right, top)
foreach name [concat $residual $codebook] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# Keep the codebook channels free of logic in global placement, so that the SRAM pins have room to escape.
foreach left $channels {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round(($left + $channel) * $dbu)}] [expr {round($core_uy * $dbu)}]]
    $blockage setSoft
}
