# Clock arrival at the flip-flops

# libraries and design
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
set design $::env(CLOCK_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
    read_def $design
}
read_sdc $::env(CLOCK_SDC)

# Report plain arrivals: the OCV derates of the constraints would spread early and late apart.
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics
if {$::env(CLOCK_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(CLOCK_WORK)/extracted_$::env(CLOCK_CORNER).spef
    read_spef $::env(CLOCK_WORK)/extracted_$::env(CLOCK_CORNER).spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}
puts "clock: $::env(CLOCK_CORNER) corner, $::env(CLOCK_PARASITICS) parasitics"

set block [ord::get_db_block]
set flop_pattern {^(DFF|SDF)}
set buffer_pattern {^(BUF|HB[0-9]|INV|CKINV)}

# Count the buffers between a clock pin and its port, through clock gates, with the buffers seen on the way.
proc buffers_above {iterm} {
    global buffer_pattern depth_of
    set net [$iterm getNet]
    set walked {}
    set depth 0
    while {$net ne "NULL" && ![info exists depth_of($net)]} {
        if {[llength [$net getBTerms]]} { set depth_of($net) [list 0 {}]; break }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { set depth_of($net) [list -1 {}]; break }
        set master [[$driver getMaster] getName]
        lappend walked [list $net $driver [regexp $buffer_pattern $master]]
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} { set depth_of($net) [list -1 {}]; break }
        set net [$input getNet]
    }
    if {$net eq "NULL"} { return [list -1 {}] }
    lassign $depth_of($net) depth buffers
    foreach item [lreverse $walked] {
        lassign $item above driver is_buffer
        if {$depth >= 0 && $is_buffer} {
            incr depth
            lappend buffers [$driver getName]
        }
        set depth_of($above) [list $depth $buffers]
    }
    return $depth_of([$iterm getNet])
}

# Collect each flip-flop's clock arrival, rising edge, late.
set flops 0
foreach inst [$block getInsts] {
    if {[regexp $flop_pattern [[$inst getMaster] getName]]} { incr flops }
}
puts "clock: $flops flip-flops in the design"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    set missing 0
    set unbuffered {}
    set levels {}
    array unset tree
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst_name [get_full_name [$pin instance]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![regexp $flop_pattern [[$inst getMaster] getName]]} continue
        with_output_to_variable text { report_arrival -digits 6 $pin }
        if {![regexp "\\($name \\^\\) r (\[-0-9.e+]+):(\[-0-9.e+]+)" $text -> early late]} {
            incr missing
            continue
        }
        lappend times $late
        lassign [buffers_above [$inst findITerm CLK]] depth buffers
        if {$depth <= 0} { lappend unbuffered $inst_name }
        lappend levels $depth
        foreach buffer $buffers { set tree($buffer) 1 }
    }
    set count [llength $times]
    if {$count == 0} {
        puts "CLOCK $name sinks 0 missing $missing"
        continue
    }
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set levels [lsort -integer $levels]
    puts [format "CLOCK %s sinks %d missing %d min_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f buffers %d levels %d-%d unbuffered %d" \
              $name $count $missing $low $mean $high [expr {$high - $low}] [array size tree] \
              [lindex $levels 0] [lindex $levels end] [llength $unbuffered]]

    # Name the first few flip-flops that hang on the port.
    foreach inst_name [lrange [lsort $unbuffered] 0 4] {
        puts "UNBUFFERED $name instance $inst_name"
    }
}
