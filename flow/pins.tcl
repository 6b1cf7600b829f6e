# Pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

# check that the plan names every signal port once
set west [ports_matching $block $::env(PINS_WEST)]
set east [ports_matching $block $::env(PINS_EAST)]
set south [ports_matching $block $::env(PINS_SOUTH)]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edges [expr {($name in $west) + ($name in $east) + ($name in $south)}]
    if {$edges != 1} { utl::error FLW 911 "port $name is planned on $edges edges" }
}

# Put every pin where the released abstract has it, so that the block stays a drop-in replacement.
if {[env_var_or_empty PIN_PLAN] ne ""} {
    source $::env(PIN_PLAN)
    set placed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            utl::error FLW 912 "port [$bterm getName] has no place in the pin plan"
        }
        incr placed
    }
    utl::info FLW 913 "$placed signal ports placed from the pin plan"
    return
}

# Keep side pins below the SRAM row and its halo, where nothing blocks M4.
set band_top [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [$inst getHalo]
    set bottom [expr {([[$inst getBBox] yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])) / double($dbu)}]
    set band_top [expr {min($band_top, $bottom)}]
}
set band_bottom [expr {[$die yMin] / double($dbu)}]
set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top

# The clock enters at the middle of the south edge.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name $::env(PIN_CLOCK) -layer $::env(IO_PLACER_V) -location [list $middle [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $south $::env(PIN_CLOCK)] -region bottom:*
