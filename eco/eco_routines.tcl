# Routines of a metal-only change

set ::touched {}
set ::used {}

proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    utl::error FLW 230 "net [$net getName] has no driving cell"
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Nets of the same value as a net, through buffers and inverter pairs.
proc same_polarity_nets {net} {
    set found [list $net]
    set queue [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![is_buffer $load] && ![is_inverter $load]} continue
            set next [[$load findITerm Y] getNet]
            if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
            dict set seen [$next getName] 1
            set polarity [expr {$inverted ^ [is_inverter $load]}]
            if {!$polarity} { lappend found $next }
            lappend queue [list $next $polarity]
        }
    }
    return $found
}

# Registers and ports in the fan-in of a net, up to a number of gate levels.
proc fanin {net levels} {
    set registers [dict create]
    set ports [dict create]
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current level
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] { dict set ports [$bterm getName] 1 }
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[is_flop $driver]} { dict set registers [register_name $driver] 1; continue }
            if {$level >= $levels} continue
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [list [$input getNet] [expr {$level + 1}]] }
            }
        }
    }
    return [list $registers $ports]
}

proc fanin_registers {net levels} { return [lindex [fanin $net $levels] 0] }
proc fanin_ports {net levels} { return [lindex [fanin $net $levels] 1] }

# The inverted copy of a net: the output of its only inverter.
proc inverted {net} {
    set outputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_inverter [$iterm getInst]]} { lappend outputs [pin_net [$iterm getInst] Y] }
    }
    if {[llength $outputs] != 1} { utl::error FLW 231 "net [$net getName] has [llength $outputs] inverters, 1 expected" }
    return [lindex $outputs 0]
}

# The net of an input port past its input buffers.
proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { utl::error FLW 232 "no port $name" }
    set net [$port getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else { continue } }]
        if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} { return $net }
        set net [pin_net [lindex $loads 0] Y]
    }
}

proc mean_place {insts} {
    set xs [lmap inst $insts { lindex [center $inst] 0 }]
    set ys [lmap inst $insts { lindex [center $inst] 1 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc record_spare {inst role kind} {
    lappend ::used [list $inst $role $kind]
}

proc used_spares {} {
    return [lmap item $::used { lindex $item 0 }]
}

proc free {inst} {
    return [expr {[lsearch -exact [used_spares] $inst] < 0}]
}

# The free spare of a kind nearest a place, by distance and then by name.
proc take_spare {kind place role} {
    set best ""
    foreach inst [cells_named spare_] {
        if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || ![free $inst]} continue
        set gap [distance [center $inst] $place]
        if {$best eq "" || $gap < $best_gap || ($gap == $best_gap && [$inst getName] < [$best getName])} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} { utl::error FLW 233 "no free spare $kind" }
    record_spare $best $role [expr {[is_flop $best] ? "register" : "gate"}]
    utl::info FLW 234 [format "%s for %s, %.1f um away" [$best getName] $role [expr {$best_gap / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return $best
}

# Both flip-flops of the hclk module nearest a place, as the two stages of a synchronizer.
proc take_spare_pair {place first_role second_role} {
    set best ""
    foreach inst [cells_named spare_] {
        if {![regexp {^(spare_\d+)_flop_hclk_0$} [$inst getName] -> module]} continue
        set second [[ord::get_db_block] findInst ${module}_flop_hclk_1]
        if {$second eq "NULL" || ![free $inst] || ![free $second]} continue
        set gap [distance [center $inst] $place]
        if {$best eq "" || $gap < $best_gap} { set best [list $inst $second]; set best_gap $gap }
    }
    if {$best eq ""} { utl::error FLW 235 "no hclk module with both flip-flops free" }
    lassign $best first second
    record_spare $first $first_role register
    record_spare $second $second_role register
    utl::info FLW 236 "[$first getName] and [$second getName] for $first_role and $second_role"
    return $best
}

# The high tie of a spare's module.
proc module_tie {inst} {
    regexp {^(spare_\d+)_} [$inst getName] -> module
    set tie [[ord::get_db_block] findInst ${module}_tie_high]
    if {$tie eq "NULL" || ![free $tie]} { utl::error FLW 237 "no free high tie in $module" }
    record_spare $tie "constant 1 of [$inst getName]" tie
    return $tie
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { utl::error FLW 238 "net $name exists already" }
    touch $net
    return $net
}

# Move a pin from its net, a tie net for a spare's input, to another.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 239 "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc write_spare_list {path} {
    set handle [open $path w]
    puts $handle "# Spares used by release 1.4, generated by eco/error_flag.tcl on release 1.3's final layout"
    puts $handle "# spare\tstands for\tkind"
    foreach item [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::used] {
        lassign $item inst role kind
        puts $handle "[$inst getName]\t$role\t$kind"
    }
    close $handle
}

# Make every other net special, with its own shapes as special wiring, so that the router keeps it as it is.
proc hold_nets_except {changed} {
    set shape_itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
        $net setSpecial
        incr held
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $shape_itr begin $wire
        while {[$shape_itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return $held
}

# Keep flags of the block's cells and nets, which a DEF does not carry.
proc keep_flags {} {
    set flags [dict create insts {} nets {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} { dict lappend flags insts [$inst getName] }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} { dict lappend flags nets [$net getName] }
    }
    return $flags
}

proc set_keep_flags {flags} {
    set block [ord::get_db_block]
    foreach name [dict get $flags insts] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { utl::error FLW 240 "kept cell $name is not in the changed layout" }
        $inst setDoNotTouch 1
    }
    foreach name [dict get $flags nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 241 "kept net $name is not in the changed layout" }
        $net setDoNotTouch 1
    }
}
