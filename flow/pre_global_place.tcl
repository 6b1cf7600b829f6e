# Before global placement

# Buffer every signal port here and keep the buffers. The placer's timing-driven repair folded some of the stock
# flow's input buffers into the logic behind them, and sign-off wants a cell between each port and its logic.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
buffer_ports
set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
utl::info FLW 970 "$kept port buffers kept from repair"

# Placement fences

# PLACE_FENCES holds groups of name, instance pattern and box in um. A fence takes the registers and named cells that
# match the pattern, and every logic cell whose outputs feed that group alone, so that a unit's own logic goes inside
# with its registers.
set dbu [$block getDbUnitsPerMicron]

foreach {name pattern x0 y0 x1 y1} [env_var_or_empty PLACE_FENCES] {
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { dict set members [$inst getName] 1 }
    }
    if {[dict size $members] == 0} { utl::error FLW 971 "fence $name: no instance matches $pattern" }
    set named [dict size $members]

    # Follow the inputs back while a driver feeds only the group.
    set queue [dict keys $members]
    while {[llength $queue]} {
        set inst [$block findInst [lindex $queue end]]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set driver [$source getInst]
                set driver_name [$driver getName]
                if {[dict exists $members $driver_name] || [[$driver getMaster] isSequential]} continue
                if {[[$driver getMaster] getType] ne "CORE"} continue
                set only_group 1
                foreach output [$driver getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    if {[llength [[$output getNet] getBTerms]]} { set only_group 0; break }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                            set only_group 0
                            break
                        }
                    }
                    if {!$only_group} break
                }
                if {$only_group} {
                    dict set members $driver_name 1
                    lappend queue $driver_name
                }
            }
        }
    }

    # Make the fence
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    dict for {member _} $members { $group addInst [$block findInst $member] }
    utl::info FLW 972 "fence $name: [dict size $members] cells ($named by name) in ($x0, $y0) to ($x1, $y1) um"
}
