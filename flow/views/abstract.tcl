# Abstract of the routed block

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# mark the ports of the clock nets as clock pins
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { $bterm setSigType CLOCK }
}

# write pins and the layers in use
set full $::env(VIEWS_LEF).full
write_abstract_lef -bloat_occupied_layers $full
set file [open $full]
set lines [split [string trimright [read $file] \n] \n]
close $file
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} { error "$full has no obstruction section" }
set used {}
foreach line [lrange $lines $start $end] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} { lappend used $name }
}

# collect the supply pin shapes by layer
set supply {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc microns {value} {
    string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .
}

# Cut the outline into rectangles that miss the holes, one vertical slab between hole edges at a time.
proc uncovered {outline holes} {
    lassign $outline left bottom right top
    set edges [list $left $right]
    foreach hole $holes { lappend edges [lindex $hole 0] [lindex $hole 2] }
    set edges [lsort -integer -unique $edges]
    set pieces {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        if {$x0 < $left || $x1 > $right} continue
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $x0 && $hx1 >= $x1} { lappend spans [list $hy0 $hy1] }
        }
        set y $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y} { lappend pieces [list $x0 $y $x1 $y0] }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $top} { lappend pieces [list $x0 $y $x1 $top] }
    }
    return $pieces
}

# Obstruct every metal layer in use over the outline, and each cut layer between two of them. Implant and well
# layers are left out, because the outline keeps the chip's cells off the block anyway.
# The supply straps are left out of their layer's obstruction, so that the chip's grid can land on them along their
# whole length. Signal pins lie on the edges and are reached from outside, as on the kit's SRAMs.
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    switch [$layer getType] {
        ROUTING { if {$name ni $used} continue }
        CUT {
            set lower [$layer getLowerLayer]
            set upper [$layer getUpperLayer]
            if {$lower eq "NULL" || $upper eq "NULL"} continue
            if {[$lower getName] ni $used || [$upper getName] ni $used} continue
        }
        default continue
    }
    lappend obstructions "    LAYER $name ;"
    set holes [expr {[dict exists $supply $name] ? [dict get $supply $name] : {}}]
    foreach piece [uncovered $outline $holes] {
        lappend obstructions "      RECT [join [lmap value $piece { microns $value }]] ;"
    }
}

# write the abstract
set file [open $::env(VIEWS_LEF) w]
puts $file [join [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]] \n]
close $file
file delete $full
