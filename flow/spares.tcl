# Spare cells

source $::env(FLOW_DIR)eco_query.tcl
set ::block [ord::get_db_block]
set block $::block
set dbu [$block getDbUnitsPerMicron]
set vt $::env(SPARE_VT)
set ::spare_reach [expr {round($::env(SPARE_PLAN_REACH) * $dbu)}]

# keep modules off the SRAMs and their halos
set gap [expr {round($::env(SPARE_MACRO_GAP) * $dbu)}]
set ::spare_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::spare_macros [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
        [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
}
proc in_macro {point} {
    lassign $point x y
    foreach box $::spare_macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# control flip-flops by clock domain
set control [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set name [register_name $inst]
    set taken 0
    foreach pattern $::env(SPARE_CONTROL) { if {[string match $pattern $name]} { set taken 1 } }
    foreach pattern $::env(SPARE_CONTROL_EXCLUDE) { if {[string match $pattern $name]} { set taken 0 } }
    if {!$taken} continue
    dict lappend control [clock_port [$inst findITerm CLK]] [center $inst]
}
foreach domain {clk hclk} {
    if {![llength [dict get $control $domain]]} { utl::error FLW 990 "no control flip-flops in $domain" }
}

# Add sites until every point lies within reach of one. Each new site is the mean of the uncovered points near the
# first uncovered one, or that point itself where the mean falls outside its reach.
proc cover {points sites} {
    set uncovered {}
    foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
        set near 0
        foreach site $sites { if {[distance $point $site] <= $::spare_reach} { set near 1; break } }
        if {!$near} { lappend uncovered $point }
    }
    set added {}
    while {[llength $uncovered]} {
        set seed [lindex $uncovered 0]
        set xs {}
        set ys {}
        foreach point $uncovered {
            if {[distance $point $seed] <= $::spare_reach} { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
        }
        set site [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        if {[distance $site $seed] > $::spare_reach || [in_macro $site]} { set site $seed }
        lappend added $site
        set rest {}
        foreach point $uncovered { if {[distance $point $site] > $::spare_reach} { lappend rest $point } }
        set uncovered $rest
    }
    return $added
}

# a grid over the standard-cell area, then modules near the control logic of each domain
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set grid {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {![in_macro [list $x $y]]} { lappend grid [list $x $y] }
    }
}
set hclk_sites [cover [dict get $control hclk] {}]

# Add hclk modules at the control flip-flop farthest from them, so that a new status bit finds its synchronizer.
while {[llength $hclk_sites] < $::env(SPARE_HCLK_MODULES)} {
    set farthest ""
    foreach point [dict get $control hclk] {
        set gap [tcl::mathfunc::min {*}[lmap site $hclk_sites { distance $point $site }]]
        if {$farthest eq "" || $gap > $farthest_gap} { set farthest $point; set farthest_gap $gap }
    }
    lappend hclk_sites $farthest
}
set sites {}
foreach site $hclk_sites { lappend sites [list hclk $site] }
set clk_sites [concat $grid [cover [dict get $control clk] $grid]]
foreach site $clk_sites { lappend sites [list clk $site] }

# Build each module: gates with their inputs tied low through two tie cells, a tie cell of the other value, and
# scan flip-flops of the module's domain with D tied low, two in an hclk module for a synchronizer. Gates and ties are
# kept from repair. The flip-flops stay free, because the tree builder must reach them, and the scan stitch takes
# them into chains of their domain.
set scan_enable ""
foreach inst [$block getInsts] {
    if {[is_flop $inst]} { set scan_enable [pin_net $inst SE]; break }
}
set clock_nets [dict create]
foreach domain {clk hclk} {
    set port [$block findBTerm $domain]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { utl::error FLW 991 "no clock port $domain" }
    dict set clock_nets $domain [$port getNet]
}

proc add_spare {name cell place} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    if {$inst eq "NULL"} { utl::error FLW 992 "instance $name exists already" }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    return $inst
}

set index 0
set counts [dict create]
foreach item $sites {
    lassign $item domain place
    set prefix [format "spare_%02d" $index]
    set lows {}
    foreach tie {0 1} {
        set net [odb::dbNet_create $block ${prefix}_low_$tie]
        [[add_spare ${prefix}_tie_low_$tie TIELOx1_ASAP7_75t_$vt $place] findITerm L] connect $net
        lappend lows $net
    }
    add_spare ${prefix}_tie_high TIEHIx1_ASAP7_75t_$vt $place
    set pins 0
    foreach {cell count} $::env(SPARE_GATES) {
        for {set copy 0} {$copy < $count} {incr copy} {
            set gate [add_spare ${prefix}_[string tolower [regsub {x\d+$} $cell ""]]_$copy ${cell}_ASAP7_75t_$vt $place]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect [lindex $lows [expr {[incr pins] % 2}]] }
            }
        }
    }
    set flops [expr {$domain eq "hclk" ? $::env(SPARE_HCLK_FLOPS) : 1}]
    for {set copy 0} {$copy < $flops} {incr copy} {
        set flop [add_spare ${prefix}_flop_${domain}_$copy SDFHx1_ASAP7_75t_$vt $place]
        [$flop findITerm D] connect [lindex $lows [expr {[incr pins] % 2}]]
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm CLK] connect [dict get $clock_nets $domain]
    }
    foreach inst [cells_named ${prefix}_] {
        if {![is_flop $inst]} { $inst setDoNotTouch 1 }
    }
    foreach net $lows { $net setDoNotTouch 1 }
    dict incr counts $domain
    incr index
}

# a tie of the other value beside each revision bit
set revision 0
foreach inst [cells_named u_regs.u_revision.] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)x1_ASAP7_75t_(\w+)$} $cell -> value tie_vt]} { utl::error FLW 993 "[$inst getName] is $cell" }
    if {![$inst isDoNotTouch]} { utl::error FLW 994 "[$inst getName] is not kept" }
    regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit
    set other [expr {$value eq "HI" ? "LO" : "HI"}]
    set spare [add_spare spare_revision_$bit TIE${other}x1_ASAP7_75t_$tie_vt [$inst getLocation]]
    $spare setDoNotTouch 1
    incr revision
}
if {$revision != 8} { utl::error FLW 995 "$revision revision tie cells found, 8 expected" }

set cells [llength [cells_named spare_]]
utl::info FLW 996 "spares: [llength $sites] modules ([dict get $counts hclk] hclk, [dict get $counts clk] clk), $cells cells"
