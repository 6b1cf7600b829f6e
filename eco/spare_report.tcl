# Spare cell report of a changed layout

read_db $::env(SPARE_DESIGN)
source $::env(SPARE_FLOW_DIR)/eco_query.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
    puts "spare report: FAIL $message"
    incr ::failures
}

# read the spares that the change took
set used [dict create]
set handle [open $::env(SPARE_USED)]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name role kind
    if {[$block findInst $name] eq "NULL"} { fail "$name of $::env(SPARE_USED) is not in the layout" }
    dict set used $name $role
}
close $handle
if {![dict size $used]} { fail "$::env(SPARE_USED) lists no spare" }

# A used spare drives a load, has no open input, and takes at least one input off the tie nets. Inputs that its
# function does not need may stay tied.
proc check_used {inst} {
    set name [$inst getName]
    puts "spare report: used $name for [dict get $::used $name]"
    set loads 0
    set inputs 0
    set joined 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                foreach pin [$net getITerms] { if {[$pin isInputSignal]} { incr loads } }
            }
            continue
        }
        incr inputs
        if {$net eq "NULL"} {
            fail "$name/[[$iterm getMTerm] getName] is open"
        } elseif {![regexp {^spare_\d+_low_\d+$} [$net getName]]} {
            incr joined
        }
    }
    if {!$loads} { fail "$name is listed as used but drives no load" }
    if {$inputs && !$joined} { fail "$name is listed as used but every input is tied" }
}

# group the spares by module
set modules [dict create]
set revision_spares {}
set cells 0
set spare_area 0.0
foreach inst [cells_named spare_] {
    set name [$inst getName]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    dict incr masters [$master getName]
    if {[regexp {^spare_revision_(\d+)$} $name -> bit]} {
        dict set revision_spares $bit $inst
    } elseif {[regexp {^(spare_\d+)_} $name -> module]} {
        dict lappend modules $module $inst
    } else {
        fail "$name belongs to no module"
    }
}
if {![dict size $modules]} {
    puts "spare report: FAIL no spare modules"
    exit 1
}

# standard cells of the block, without fill, taps and decap
set placed 0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr placed
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "spare report: %d spare cells of %d standard cells (%.2f%%), %.1f of %.1f um2 (%.2f%%)" \
    $cells $placed [expr {100.0 * $cells / $placed}] $spare_area $placed_area [expr {100.0 * $spare_area / $placed_area}]]
if {100.0 * $spare_area / $placed_area > $::env(SPARE_MAX_AREA_PCT)} {
    fail "spares take over $::env(SPARE_MAX_AREA_PCT)% of the standard-cell area"
}
dict for {master count} [lsort -stride 2 $masters] { puts "spare report: cell $master $count" }

# Tie nets are checked for routing only on a routed layout.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} { puts "spare report: the layout is not routed, so the tie nets' routing and the flip-flops' keep flag are not checked" }

# Check each module: kept gates on the module's tie net with open outputs, and a flip-flop on the ungated clock
# root and on a chain.
set sites [dict create clk {} hclk {}]
dict for {module insts} $modules {
    set flops 0
    set domain ""
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
        set name [$inst getName]
        if {[dict exists $used $name]} { check_used $inst }
        if {[is_flop $inst]} {
            incr flops
            set root [clock_root [[$inst findITerm CLK] getNet]]
            regexp {_flop_(clk|hclk)_\d+$} $name -> domain
            if {$root ne "port $domain"} { fail "$name is not on the ungated root of $domain but under '$root'" }
            lassign [chain_links $inst] ahead after
            if {$ahead eq "" || $after eq ""} { fail "$name is on no scan chain" }
            if {[string match "port *" $after]} { fail "$name ends its chain" }
            if {[string match "port *" $ahead]} { fail "$name starts its chain" }
            if {[regexp {^(spare_\d+_flop_\w+)_1$} $name -> pair] && $ahead ne "cell ${pair}_0"} {
                fail "$name does not follow ${pair}_0 on its chain but $ahead"
            }
            if {![string match *_ASAP7_75t_$::env(SPARE_VT) [[$inst getMaster] getName]]} { fail "$name is not of Vt $::env(SPARE_VT)" }
            if {$routed && ![$inst isDoNotTouch]} { fail "$name is not kept" }
            continue
        }
        if {![string match *_ASAP7_75t_$::env(SPARE_VT) [[$inst getMaster] getName]]} { fail "$name is not of Vt $::env(SPARE_VT)" }
        if {![$inst isDoNotTouch]} { fail "$name is not kept" }
        if {[dict exists $used $name]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                set loads 0
                if {$net ne "NULL"} {
                    foreach pin [$net getITerms] { if {[$pin isInputSignal]} { incr loads } }
                }
                if {[string match *_tie_* $name]} {
                    if {[string match *_tie_high $name] && $loads} { fail "$name drives a load" }
                    if {[string match *_tie_low_* $name]} {
                        if {$loads > $::env(SPARE_TIE_FANOUT)} {
                            fail "$name drives $loads pins, above the tie fanout of $::env(SPARE_TIE_FANOUT)"
                        }
                        if {$routed && [$net getWire] eq "NULL"} { fail "[$net getName] of $name is not routed" }
                    }
                } elseif {$loads} {
                    fail "$name drives a load"
                }
            } elseif {$net eq "NULL" || ![string match ${module}_low_* [$net getName]]} {
                fail "$name/[[$iterm getMTerm] getName] is not tied low"
            }
        }
    }
    set expected [expr {$domain eq "hclk" ? $::env(SPARE_HCLK_FLOPS) : 1}]
    if {$flops != $expected} { fail "$module has $flops flip-flops, $expected expected" }
    set site [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    if {$domain ne ""} { dict lappend sites $domain $site }
}
foreach domain {clk hclk} {
    puts "spare report: [llength [dict get $sites $domain]] modules with a $domain flip-flop"
}

# distance of every control flip-flop to the nearest module of its domain
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set worst [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [string match spare_* [$inst getName]]} continue
    set name [register_name $inst]
    set unit ""
    foreach pattern $::env(SPARE_CONTROL) { if {[string match $pattern $name]} { set unit [string trimright [lindex [split $pattern *] 0] .] } }
    foreach pattern $::env(SPARE_CONTROL_EXCLUDE) { if {[string match $pattern $name]} { set unit "" } }
    if {$unit eq ""} continue
    set domain [clock_port [$inst findITerm CLK]]
    set nearest [tcl::mathfunc::min {*}[lmap site [dict get $sites $domain] { distance [center $inst] $site }]]
    set key "$unit $domain"
    if {![dict exists $worst $key] || $nearest > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $nearest $name]
    }
}
dict for {key item} [lsort -stride 2 $worst] {
    lassign $item gap name
    puts [format "spare report: %-32s farthest %.1f um (%s)" $key [expr {$gap / double($dbu)}] $name]
    if {$gap > $reach} { fail "$name lies [expr {$gap / double($dbu)}] um from the nearest spare module of its domain" }
}

# revision ties and their spares
foreach inst [cells_named u_regs.u_revision.] {
    regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit
    if {![dict exists $revision_spares $bit]} { fail "revision bit $bit has no spare tie"; continue }
    set spare [dict get $revision_spares $bit]
    set gap [expr {[distance [center $inst] [center $spare]] / double($dbu)}]
    set cell [[$inst getMaster] getName]
    set other [[$spare getMaster] getName]
    puts [format "spare report: revision bit %s on %s, spare %s at %.2f um" $bit $cell $other $gap]
    if {[string range $cell 0 4] eq [string range $other 0 4]} { fail "the spare of revision bit $bit has the same value" }
    if {$gap > $::env(SPARE_TIE_REACH)} { fail "the spare of revision bit $bit lies $gap um away" }
    if {![$inst isDoNotTouch] || ![$spare isDoNotTouch]} { fail "revision bit $bit is not kept" }
    if {[dict exists $used [$spare getName]]} { check_used $spare }
}
puts "spare report: [dict size $used] spares used, [expr {$cells - [dict size $used]}] free"
if {[dict size $revision_spares] != 8} { fail "[dict size $revision_spares] spare revision ties, 8 expected" }

if {$failures} {
    puts "spare report: $failures failures"
    exit 1
}
puts "spare report: all passed"
