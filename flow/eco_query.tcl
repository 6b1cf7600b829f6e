# Queries for changes on a placed or routed block

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { utl::error FLW 960 "no cell $name in the libraries" }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 961 "[$inst getName]/$pin is not connected" }
    return $net
}

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Registers by their RTL names, without the escapes of the database and the suffix that synthesis adds.
proc register_name {inst} {
    return [string map {\\ ""} [lindex [split [$inst getName] "\$"] 0]]
}

proc registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop $inst]} { dict set found [register_name $inst] $inst }
    }
    return $found
}

# Follow a clock net up through buffers and inverters to a clock gate or a port, and return what it reaches.
proc clock_root {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return "port [[lindex $bterms 0] getName]" }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} { return "gate [$driver getName]" }
            set next [pin_net $driver A]
        }
        set net $next
    }
    return ""
}

# Clock leaves: nets that reach flip-flop clock pins, each with the gate or port at the root of its branch.
proc clock_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $leaves $net]} continue
        dict set leaves $net [clock_root $net]
    }
    return $leaves
}

# Chain links of a scan flip-flop: the cell or port ahead of it on its chain and the one after it, past the buffers
# that hold repair puts on a link.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc chain_links {inst} {
    set ahead ""
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL" && $ahead eq ""} {
        set next "NULL"
        foreach bterm [$net getBTerms] { set ahead "port [$bterm getName]" }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[is_buffer $driver]} { set next [pin_net $driver A] } else { set ahead "cell [$driver getName]" }
        }
        set net $next
    }
    set after ""
    set net [[$inst findITerm QN] getNet]
    while {$net ne "NULL" && $after eq ""} {
        set next "NULL"
        foreach bterm [$net getBTerms] { set after "port [$bterm getName]" }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || $load eq $inst} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { set after "cell [$load getName]" }
            if {[is_buffer $load]} { set next [pin_net $load Y] }
        }
        set net $next
    }
    return [list $ahead $after]
}

# Clock port of a clock pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set driver [$pin getInst]
            foreach name {CLK A} {
                set input [$driver findITerm $name]
                if {$input ne "NULL"} { set next [$input getNet]; break }
            }
        }
        set net $next
    }
    return ""
}

# The block's cells of a name prefix.
proc cells_named {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}* [$inst getName]]} { lappend found $inst }
    }
    return $found
}
