# Scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through gates, buffers and inverters to its port.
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

# The flip-flops, by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk hclk}} { utl::error FLW 941 "scan flip-flop [$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
}

# Mark flip-flops that sample another domain within two gates, not counting buffers and inverters, which repair
# adds on long nets in pairs: no chain may end on a synchronizer's first stage.
proc domain_of {inst} {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} { return "" }
    return [clock_port [$inst findITerm CLK]]
}
proc samples_other_domain {inst domain} {
    set frontier [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        for {set index 0} {$index < [llength $frontier]} {incr index} {
            set net [lindex $frontier $index]
            if {$net eq "NULL"} continue
            foreach pin [$net getITerms] {
                if {![$pin isOutputSignal]} continue
                set driver [$pin getInst]
                set other [domain_of $driver]
                if {$other ne "" && $other ne $domain} { return 1 }
                if {$other ne "" || [[$driver getMaster] isBlock]} continue
                set buffer [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]
                foreach input [$driver getITerms] {
                    if {![$input isInputSignal]} continue
                    if {$buffer} { lappend frontier [$input getNet] } else { lappend next [$input getNet] }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Order a domain's flip-flops in a snake over bands of the core, then cut it into chains.
set band [expr {round(10.0 * $dbu)}]
proc snake {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Put the second flip-flop of a spare pair (spare_NN_flop_D_1) right after the first, so that the pair shifts as
# a first and a second stage.
proc pair_spares {ordered} {
    set seconds {}
    foreach inst $ordered {
        if {[regexp {^(spare_\d+_flop_\w+)_1$} [$inst getName] -> module]} { dict set seconds $module $inst }
    }
    set paired {}
    foreach inst $ordered {
        set name [$inst getName]
        if {[regexp {^spare_\d+_flop_\w+_1$} $name]} continue
        lappend paired $inst
        if {[regexp {^(spare_\d+_flop_\w+)_0$} $name -> module] && [dict exists $seconds $module]} {
            lappend paired [dict get $seconds $module]
            dict unset seconds $module
        }
    }
    if {[dict size $seconds]} { utl::error FLW 946 "spare flip-flops without a first stage: [dict keys $seconds]" }
    return $paired
}

set chains {}
set hclk_chains $::env(SCAN_HCLK_CHAINS)
set clk_chains [expr {$::env(SCAN_CHAINS) - $hclk_chains}]
foreach {domain count} [list clk $clk_chains hclk $hclk_chains] {
    if {![dict exists $domains $domain]} { utl::error FLW 942 "no scan flip-flops in $domain" }
    set ordered [pair_spares [snake [dict get $domains $domain] $band]]
    set total [llength $ordered]
    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set last [expr {($chain + 1) * $total / $count - 1}]
        # keep a spare pair on one chain
        if {$last < $total - 1 && [regexp {^(spare_\d+_flop_\w+)_0$} [[lindex $ordered $last] getName] -> module]
            && [[lindex $ordered [expr {$last + 1}]] getName] eq "${module}_1"} { incr last }
        set members [lrange $ordered $first $last]
        set first [expr {$last + 1}]
        # End the chain on a flip-flop that samples its own domain and is no spare, which a later fix may turn into
        # a synchronizer stage.
        for {set at [expr {[llength $members] - 1}]} {$at >= 0} {incr at -1} {
            set member [lindex $members $at]
            if {![samples_other_domain $member $domain] && ![string match spare_* [$member getName]]} break
        }
        if {$at < 0} { utl::error FLW 943 "a $domain chain holds only synchronizer stages" }
        set tail [lindex $members $at]
        set members [concat [lreplace $members $at $at] [list $tail]]
        # Start the chain on a flip-flop that is no spare, so that a spare is never next to a scan port.
        for {set at 0} {$at < [llength $members]} {incr at} {
            if {![string match spare_* [[lindex $members $at] getName]]} break
        }
        set head [lindex $members $at]
        set members [concat [list $head] [lreplace $members $at $at]]
        lappend chains [list $domain $members]
    }
}

# Return the net on an output pin, making one where the pin is open.
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Stitch scan_in[i], the chain and scan_out[i]. The chains invert, as the scan flip-flops have only QN.
set index 0
foreach item $chains {
    lassign $item domain members
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 944 "scan port $index is missing" }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $block [$inst findITerm QN]]
    }

    # The RTL ties scan_out low: free the port from its tie cell and drive it from the chain.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        set loads 0
        foreach pin [$tied getITerms] { if {[$pin isInputSignal]} { incr loads } }
        if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
            foreach pin [$tied getITerms] { odb::dbInst_destroy [$pin getInst] }
            odb::dbNet_destroy $tied
        }
    }
    # Buffer the scan output like the other ports, since the port buffers were made before the chains.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    utl::info FLW 945 "scan chain $index: $domain, [llength $members] flip-flops, ends at [[lindex $members end] getName]"
    incr index
}
