# Placement checks

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
set failures 0

# Damage the design first when a bad case asks for it.
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    puts "place checks: applying $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
}

# Count the constraint commands that match no object.
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
puts "place checks: reading $sdc"
sta::redirect_string_begin
read_sdc $sdc
set log [sta::redirect_string_end]
puts -nonewline $log
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matched no|no objects)} $log]
if {$unmatched} {
    puts "place checks: FAIL $mode: $unmatched constraints match nothing"
    incr failures
}

# Report endpoints with no timing constraint. An endpoint that only the
# asynchronous inputs reach is bounded by their maximum delay instead.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup [sta::redirect_string_end]
set unexplained {}
foreach line [split $setup "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} { continue }
    set starts [get_fanin -to [get_pins $pin] -startpoints_only]
    set bounded [expr {[llength $starts] > 0}]
    foreach start $starts {
        if {![get_property $start is_port] || [lsearch -exact $::env(CHECK_ASYNC_PORTS) [get_full_name $start]] < 0} {
            set bounded 0
        }
    }
    if {!$bounded} { lappend unexplained $pin }
}
if {[llength $unexplained] || ([string trim $setup] ne "" && ![string match "*unconstrained endpoint*" $setup])} {
    puts "place checks: FAIL $mode: [llength $unexplained] unconstrained or unclocked pins, first [lrange $unexplained 0 4]"
    incr failures
} else {
    puts "place checks: $mode constraints cover every endpoint"
}

# Check that every instance, macros included, is placed legally.
sta::redirect_string_begin
set placement_ok [expr {![catch {check_placement -verbose} message]}]
set log [sta::redirect_string_end]
puts -nonewline $log
if {!$placement_ok} {
    puts "place checks: FAIL placement: $message"
    incr failures
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "place checks: FAIL macro [$inst getName] lies outside the core"
        incr failures
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        puts "place checks: FAIL macro [$inst getName] is not fixed"
        incr failures
    }
}

# Check that every supply pin is on its net and the grid is connected.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    puts "place checks: FAIL $open_supplies supply pins are on no net"
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "place checks: FAIL grid $net: $message"
        incr failures
    } else {
        puts "place checks: grid $net is connected"
    }
}

if {$failures} {
    puts "place checks: FAIL ($failures)"
    exit 1
}
puts "place checks: PASS"
