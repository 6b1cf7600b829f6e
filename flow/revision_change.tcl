# Metal-only revision change

source [file join [file dirname [info script]] eco_query.tcl]
set splice [file normalize [file join [file dirname [info script]] .. scripts revision_splice.py]]

proc revision_value {name} {
    set value [string trim $::env($name)]
    if {![string is integer -strict $value] || $value < 0 || $value > 255} {
        utl::error FLW 100 "$name is '$value', not a revision from 0x00 to 0xff"
    }
    return [expr {$value}]
}

proc tie_value {inst} {
    set name [[$inst getMaster] getName]
    if {[string match TIEHI* $name]} { return 1 }
    if {[string match TIELO* $name]} { return 0 }
    utl::error FLW 101 "[$inst getName] is a $name, not a tie cell"
}

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    utl::error FLW 102 "[$inst getName] has no output pin"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set target [revision_value REVISION]
set expected [revision_value REVISION_CURRENT]
set start_def $::env(REVISION_INPUT)
set out_def $::env(REVISION_DEF)
set scratch_def [file rootname $out_def].scratch.def

# read the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $start_def
set block [ord::get_db_block]

# find the revision ties and their spares by name
set ties {}
foreach inst [cells_named u_regs.u_revision.g_bit] {
    if {[regexp {^u_regs\.u_revision\.g_bit\\?\[([0-9]+)\\?\]\.g_tie\.u_tie$} [$inst getName] -> bit]} {
        dict set ties $bit $inst
    }
}
set spares {}
foreach inst [cells_named spare_revision_] {
    if {[regexp {^spare_revision_([0-9]+)$} [$inst getName] -> bit]} { dict set spares $bit $inst }
}

# read the revision that the layout gives
# A bit is driven by its tie or, after an earlier change, by its spare. The other cell's output stays open.
set current 0
set bits {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $ties $bit]} { utl::error FLW 103 "revision tie of bit $bit is missing" }
    if {![dict exists $spares $bit]} { utl::error FLW 104 "spare tie spare_revision_$bit is missing" }
    set tie [dict get $ties $bit]
    set spare [dict get $spares $bit]
    if {[tie_value $tie] == [tie_value $spare]} {
        utl::error FLW 105 "bit $bit: [$tie getName] and [$spare getName] tie to the same value"
    }
    set tie_net [[tie_output $tie] getNet]
    set spare_net [[tie_output $spare] getNet]
    if {($tie_net eq "NULL") == ($spare_net eq "NULL")} {
        utl::error FLW 106 "bit $bit: exactly one of [$tie getName] and [$spare getName] must drive a net"
    }
    set driver [expr {$tie_net ne "NULL" ? $tie : $spare}]
    set other [expr {$driver eq $tie ? $spare : $tie}]
    set net [[tie_output $driver] getNet]
    if {[llength [$net getITerms]] < 2} { utl::error FLW 107 "bit $bit: net [$net getName] has no load" }
    set current [expr {$current | ([tie_value $driver] << $bit)}]
    dict set bits $bit [list $net $driver $other]
}
utl::info FLW 108 [format "layout revision 0x%02x, expected 0x%02x, new 0x%02x" $current $expected $target]
if {$current != $expected} {
    utl::error FLW 109 [format "the ties give revision 0x%02x, not 0x%02x" $current $expected]
}

# move each changed bit's net to the other tie
set changed {}
dict for {bit entry} $bits {
    lassign $entry net driver other
    if {(($target >> $bit) & 1) == [tie_value $driver]} continue
    set from [tie_output $driver]
    set to [tie_output $other]
    $from disconnect
    $to connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend changed $net
    set apart [expr {[distance [center $driver] [center $other]] / double([$block getDbUnitsPerMicron])}]
    utl::info FLW 110 [format "bit %d: %d to %d, net %s from %s to %s (%.2f um apart)" $bit [tie_value $driver] \
        [tie_value $other] [$net getName] [pin_name $from] [pin_name $to] $apart]
}
utl::info FLW 111 "[llength $changed] nets to reroute"

# hold every other net as special wiring
# The router moves routed neighbours and clock trunks to make way, whatever their wire type or dont_touch. Special
# wiring is an obstacle to it, so each held net gets its own shapes as special boxes in this scratch design, and
# only the changed nets are taken from it.
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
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
utl::info FLW 112 "$held nets held"

# route the changed nets
if {[llength $changed]} {
    source $::env(FASTROUTE_TCL)
    if {[info exists ::env(REVISION_LAYERS)] && $::env(REVISION_LAYERS) ne ""} {
        set_net_routing -layers $::env(REVISION_LAYERS) $changed
    }
    global_route
    set drc_report [file rootname $out_def].drc.rpt
    detailed_route -no_timing -output_drc $drc_report -verbose 1
}
write_def $scratch_def

# splice the changed nets into the start DEF
set names {}
foreach net $changed { lappend names [$net getName] }
puts [exec python3 $splice --start $start_def --routed $scratch_def --out $out_def {*}$names]

# check the patched layout
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $out_def
set block [ord::get_db_block]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { utl::error FLW 113 "net $name has no wiring" }
}
set faults [check_wiring]
if {$faults} { utl::error FLW 114 "$faults wiring faults in $out_def" }
set check_report [file rootname $out_def].check.rpt
detailed_route -check_only -output_drc $check_report
set handle [open $check_report]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$violations} { utl::error FLW 115 "$violations routing violations in $out_def, see $check_report" }
utl::info FLW 116 "no wiring faults and no routing violations"

if {[info exists ::env(REVISION_ODB)]} { write_db $::env(REVISION_ODB) }
utl::info FLW 117 [format "revision 0x%02x written, %d nets rerouted" $target [llength $changed]]
