# Functional ECO: STATUS.IDLE and revision 2

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set added {}
set touched {}

proc master {name} {
    set found [$::db findMaster $name]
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

# Net on a pin. Every net that gains or loses a pin is routed again.
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 961 "[$inst getName]/$pin is not connected" }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { utl::error FLW 962 "net $name exists already" }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 963 "[[$inst getMaster] getName] has no pin $pin" }
    $iterm connect $net
    lappend ::touched $net
}

# Add a cell with its pins on the given nets.
proc add_cell {name cell pins} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    if {$inst eq "NULL"} { utl::error FLW 964 "instance $name exists already" }
    lappend ::added $inst
    foreach {pin net} $pins { connect $inst $pin $net }
    return $inst
}

# Add a gate that drives a new net of its name, and return the net. Verilog keeps cell and net names apart.
proc gate {name cell inputs {output Y}} {
    set net [new_net $name]
    add_cell ${name}_cell $cell [concat $inputs [list $output $net]]
    return $net
}

# The database escapes the brackets of bus bits in instance names.
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# registers by their RTL names, without the suffix that synthesis adds
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [string map {\\ ""} [lindex [split [$inst getName] "\$"] 0]]
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} { utl::error FLW 965 "no register $name in the routed block" }
    return [dict get $::registers $name]
}

# Signal of an input port after its input and hold buffers, so that the port keeps its single load.
proc port_signal {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 966 "no port $name" }
    set net [$bterm getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set net [pin_net $inst Y]
    }
    if {[llength [$net getBTerms]]} { utl::error FLW 967 "port $name has no input buffer" }
    return $net
}

# Nets of a buffer tree below a driver pin, buffers only, so that every net carries the driver's value.
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend nets [pin_net $inst Y]
        }
    }
    return $nets
}

# Net of a list whose driver lies nearest to a point.
proc nearest_net {nets point} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set gap [distance [center [$iterm getInst]] $point]
            if {$best eq "" || $gap < $best_gap} { set best $net; set best_gap $gap }
        }
    }
    return $best
}

# new registers of the patched synthesis, each with the clock gate that its record names, or none
set new_registers {}
set record [open $::env(ECO_REGISTERS)]
while {[gets $record line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] source fate name pin polarity detail
    if {$fate ne "kept" || [$block findInst [database_name $name]] ne "NULL"} continue
    if {$pin ne "QN" || $polarity ne "inverted"} { utl::error FLW 968 "$name keeps $pin $polarity, not QN inverted" }
    set gate ""
    regexp {behind the clock gate (\S+)} $detail -> gate
    dict set new_registers $source [list $name $gate]
}
close $record
utl::info FLW 969 "new registers: [dict keys $new_registers]"

# clock port of each ungated new register, as the patched netlist connects it
set netlist [open $::env(ECO_NETLIST)]
set text [read $netlist]
close $netlist
dict for {source item} $new_registers {
    lassign $item name gate
    if {$gate ne ""} continue
    set start [string first "\\$name " $text]
    set end [string first ";" $text $start]
    if {$start < 0 || ![regexp {\.CLK\(([^)]*)\)} [string range $text $start $end] -> port]} {
        utl::error FLW 970 "no clock pin of $name in the patched netlist"
    }
    dict set new_registers $source [list $name "" $port]
}
unset text

# places: the count beside the counter gate, the read path and the synchronizer beside the read data
set read_data_0 [register u_regs.read_data\[0\]]
set read_data_1 [register u_regs.read_data\[1\]]
set counter_gate [$block findInst u_regs.u_counter_gate.u_cell]
if {$counter_gate eq "NULL"} { utl::error FLW 971 "no counter clock gate" }
set count_place [center $counter_gate]
set read_place [center $read_data_1]

# Take the cells out of the routing session, so that only the nets touched below are routed again.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# drivers of the change
set reset [nearest_net [buffer_tree [pin_net [$block findInst u_reset_sync.u_bypass_mux] Y]] $count_place]
set accepted_n [pin_net [register u_front_end.u_record_queue.record_accepted] QN]
set sent_n [pin_net [register u_back_end.u_color_queue.color_sent] QN]
set ready_n [pin_net [register u_regs.ready] QN]
set clk_reset_seen_n [pin_net [register u_regs.u_bridge.u_reset_sync.stage2] QN]
foreach bank {0 1} {
    set state_0_n($bank) [pin_net [register u_back_end.u_codebook.bank_state\[[expr {2 * $bank}]\]] QN]
    set state_1_n($bank) [pin_net [register u_back_end.u_codebook.bank_state\[[expr {2 * $bank + 1}]\]] QN]
}
foreach port {hresetn ahb_sel ahb_trans[1] ahb_ready ahb_write ahb_size[0] ahb_size[1] ahb_size[2]} {
    set input($port) [port_signal $port]
}
for {set bit 0} {$bit < 12} {incr bit} { set address($bit) [port_signal ahb_addr\[$bit\]] }
lappend touched $reset $accepted_n $sent_n $ready_n $clk_reset_seen_n

# new flip-flops, scan flip-flops from the start
proc flop {source output_name} {
    lassign [dict get $::new_registers $source] name gate port
    set output [new_net $output_name]
    set ::new_flop($source) [add_cell [database_name $name] SDFHx1_ASAP7_75t_L [list QN $output]]
    return $output
}
for {set bit 0} {$bit < 6} {incr bit} { set count_n($bit) [flop u_regs.in_flight\[$bit\] eco_count_n_$bit] }
set idle_n [flop u_regs.idle eco_idle_n]
set stage1_n [flop u_regs.u_idle_sync.stage1 eco_stage1_n]
set stage2_n [flop u_regs.u_idle_sync.stage2 eco_stage2_n]

# count records without a color: up on a record alone, down on a color alone
set accepted [gate eco_accepted INVx1_ASAP7_75t_R [list A $accepted_n]]
set sent [gate eco_sent INVx1_ASAP7_75t_R [list A $sent_n]]
set up [gate eco_up NOR2x1_ASAP7_75t_R [list A $accepted_n B $sent]]
set down [gate eco_down NOR2x1_ASAP7_75t_R [list A $sent_n B $accepted]]

# carries up (all lower bits 1) and borrows down (all lower bits 0)
set count_0 [gate eco_count_0 INVx1_ASAP7_75t_R [list A $count_n(0)]]
set count_4 [gate eco_count_4 INVx1_ASAP7_75t_R [list A $count_n(4)]]
set carry(1) $count_0
set carry(2) [gate eco_carry_2 NOR2x1_ASAP7_75t_R [list A $count_n(0) B $count_n(1)]]
set carry(3) [gate eco_carry_3 NOR3x1_ASAP7_75t_R [list A $count_n(0) B $count_n(1) C $count_n(2)]]
set upper [gate eco_carry_upper NOR2x1_ASAP7_75t_R [list A $count_n(2) B $count_n(3)]]
set carry(4) [gate eco_carry_4 AND2x2_ASAP7_75t_R [list A $carry(2) B $upper]]
set carry(5) [gate eco_carry_5 AND3x1_ASAP7_75t_R [list A $carry(2) B $upper C $count_4]]
set borrow(1) $count_n(0)
set borrow(2) [gate eco_borrow_2 AND2x2_ASAP7_75t_R [list A $count_n(0) B $count_n(1)]]
set borrow(3) [gate eco_borrow_3 AND3x1_ASAP7_75t_R [list A $count_n(0) B $count_n(1) C $count_n(2)]]
set borrow(4) [gate eco_borrow_4 AND4x1_ASAP7_75t_R [list A $count_n(0) B $count_n(1) C $count_n(2) D $count_n(3)]]
set borrow(5) [gate eco_borrow_5 AND5x1_ASAP7_75t_R \
    [list A $count_n(0) B $count_n(1) C $count_n(2) D $count_n(3) E $count_n(4)]]

# toggle each bit that steps, and clear in reset: the next count is ~reset & ~(count_n ^ toggle)
set toggle(0) [gate eco_toggle_0 XOR2x1_ASAP7_75t_R [list A $accepted_n B $sent_n]]
for {set bit 1} {$bit < 6} {incr bit} {
    set toggle($bit) [gate eco_toggle_$bit AO22x1_ASAP7_75t_R [list A1 $up A2 $carry($bit) B1 $down B2 $borrow($bit)]]
}
for {set bit 0} {$bit < 6} {incr bit} {
    set flip [gate eco_flip_$bit XOR2x1_ASAP7_75t_R [list A $count_n($bit) B $toggle($bit)]]
    set next [gate eco_count_next_$bit NOR2x1_ASAP7_75t_R [list A $reset B $flip]]
    connect $new_flop(u_regs.in_flight\[$bit\]) D $next
}

# flag an idle clk domain: out of reset, no record in flight and neither bank loading (state 1)
foreach bank {0 1} {
    set state_0 [gate eco_bank_${bank}_state INVx1_ASAP7_75t_R [list A $state_0_n($bank)]]
    set not_loading($bank) [gate eco_bank_${bank}_not_loading NAND2x1_ASAP7_75t_R [list A $state_0 B $state_1_n($bank)]]
}
set empty [gate eco_empty AND2x2_ASAP7_75t_R [list A $borrow(5) B $count_n(5)]]
set busy [gate eco_busy NAND3x1_ASAP7_75t_R [list A $empty B $not_loading(0) C $not_loading(1)]]
set idle_next [gate eco_idle_next NOR2x1_ASAP7_75t_R [list A $reset B $busy]]
connect $new_flop(u_regs.idle) D $idle_next

# synchronize to hclk, with no reset
set idle [gate eco_idle INVx1_ASAP7_75t_R [list A $idle_n]]
connect $new_flop(u_regs.u_idle_sync.stage1) D $idle
set stage1 [gate eco_stage1 INVx1_ASAP7_75t_R [list A $stage1_n]]
connect $new_flop(u_regs.u_idle_sync.stage2) D $stage1

# local read of ID or STATUS: a word read with ahb_addr[11:4] = 0 and ahb_addr[2] = 0
set high [gate eco_address_high OR5x1_ASAP7_75t_R \
    [list A $address(11) B $address(10) C $address(9) D $address(8) E $address(7)]]
set middle [gate eco_address_middle OR5x1_ASAP7_75t_R \
    [list A $address(6) B $address(5) C $address(4) D $address(2) E $address(1)]]
set low [gate eco_address_low OR5x1_ASAP7_75t_R \
    [list A $address(0) B $input(ahb_size\[2\]) C $input(ahb_size\[0\]) D $input(ahb_write) E $ready_n]]
set clear [gate eco_address_clear NOR3x1_ASAP7_75t_R [list A $high B $middle C $low]]
set started [gate eco_transfer AND5x1_ASAP7_75t_R \
    [list A $input(hresetn) B $input(ahb_sel) C $input(ahb_trans\[1\]) D $input(ahb_ready) E $input(ahb_size\[1\])]]
set identity_or_status [gate eco_identity_or_status AND2x2_ASAP7_75t_R [list A $started B $clear]]

# ID bit 0 falls to 0 for revision 2: keep the old next value except on an ID read
set address_3_n [gate eco_address_3 INVx1_ASAP7_75t_R [list A $address(3)]]
set not_identity [gate eco_not_identity NAND2x1_ASAP7_75t_R [list A $identity_or_status B $address_3_n]]
set old_next_0 [pin_net $read_data_0 D]
[$read_data_0 findITerm D] disconnect
lappend touched $old_next_0
set next_0 [gate eco_read_next_0 AND2x2_ASAP7_75t_R [list A $old_next_0 B $not_identity]]
connect $read_data_0 D $next_0

# ID bit 1 rises to 1, and STATUS bit 1 reads IDLE, which reads 0 while CLK_RESET reads 1
set clk_reset_seen [gate eco_clk_reset_seen INVx1_ASAP7_75t_R [list A $clk_reset_seen_n]]
set idle_status_n [gate eco_idle_status_n OR2x2_ASAP7_75t_R [list A $stage2_n B $clk_reset_seen]]
set bit_1 [gate eco_read_bit_1 NAND2x1_ASAP7_75t_R [list A $address(3) B $idle_status_n]]
set old_next_1 [pin_net $read_data_1 D]
[$read_data_1 findITerm D] disconnect
lappend touched $old_next_1
set next_1 [gate eco_read_next_1 AO21x1_ASAP7_75t_R [list A1 $identity_or_status A2 $bit_1 B $old_next_1]]
connect $read_data_1 D $next_1
utl::info FLW 972 "[llength $added] cells added"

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
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} continue
    dict set leaves $net [clock_root $net]
}

# Hang each new flip-flop on the nearest leaf of the branch that the patched synthesis gives it.
set placed_near {}
dict for {source item} $new_registers {
    lassign $item name gate port
    set root [expr {$gate ne "" ? "gate $gate" : "port $port"}]
    set branch {}
    dict for {net reached} $leaves { if {$reached eq $root} { lappend branch $net } }
    if {![llength $branch]} { utl::error FLW 973 "no clock leaf under $root for $name" }
    set place [expr {[string match u_regs.in_flight* $source] ? $count_place : $read_place}]
    set leaf [nearest_net $branch $place]
    connect $new_flop($source) CLK $leaf
    utl::info FLW 974 "$name on [$leaf getName] under $root"
}

# Put a group of new flip-flops on a chain, ahead of the nearest flip-flop of the same clock branch that another
# flip-flop feeds, so that each new link is timed between leaves of one branch, as the old link was.
proc insert_in_chain {flops place} {
    set root [dict get $::leaves [pin_net [lindex $flops 0] CLK]]
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $::added $inst] >= 0} continue
        set shift_in [[$inst findITerm SI] getNet]
        if {$shift_in eq "NULL" || [llength [$shift_in getBTerms]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {![dict exists $::leaves $clock] || [dict get $::leaves $clock] ne $root} continue
        set gap [distance [center $inst] $place]
        if {$best eq "" || $gap < $best_gap} { set best $inst; set best_gap $gap }
    }
    if {$best eq ""} { utl::error FLW 975 "no chain link under $root found" }
    set link [pin_net $best SI]
    set enable [pin_net $best SE]
    [$best findITerm SI] disconnect
    lappend ::touched $link
    foreach flop $flops {
        connect $flop SI $link
        connect $flop SE $enable
        set link [pin_net $flop QN]
    }
    connect $best SI $link
    utl::info FLW 976 "[llength $flops] flip-flops under $root on the chain ahead of [$best getName]"
}
set count_flops {}
for {set bit 0} {$bit < 6} {incr bit} { lappend count_flops $new_flop(u_regs.in_flight\[$bit\]) }
insert_in_chain $count_flops $count_place
insert_in_chain [list $new_flop(u_regs.idle)] $count_place
insert_in_chain [list $new_flop(u_regs.u_idle_sync.stage1) $new_flop(u_regs.u_idle_sync.stage2)] $read_place

# Start each new cell at its group's place, then at the mean of the cells on its nets, leaving out wide nets.
foreach inst $added {
    set place [expr {[regexp {^eco_(up|down|accepted|sent|count|carry|borrow|toggle|flip)|in_flight} [$inst getName]] ? \
        $count_place : $read_place}]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [center [$other getInst]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
}

set stage1_inst $new_flop(u_regs.u_idle_sync.stage1)
set stage2_inst $new_flop(u_regs.u_idle_sync.stage2)

# Legalize the new cells only, with every cell of the start locked.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Put the synchronizer's stages side by side, in the nearest free gap of a row that fits both.
proc free_gap {width place} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - [lindex $place 1]) > 6000} continue
        set site [[$row getSite] getWidth]
        set busy {}
        foreach inst [$::block getInsts] {
            set cell [$inst getBBox]
            if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
            if {abs([$cell xMin] - [lindex $place 0]) > 20000} continue
            if {[string match FILLER* [$inst getName]]} continue
            lappend busy [list [$cell xMin] [$cell xMax]]
        }
        set start [expr {[lindex $place 0] - 15000}]
        set start [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
        for {set x $start} {$x < [lindex $place 0] + 15000} {incr x $site} {
            set free 1
            foreach span $busy {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set free 0; break }
            }
            if {!$free} continue
            set gap [distance [list $x [$box yMin]] $place]
            if {$best eq "" || $gap < $best_gap} { set best [list $x [$box yMin] [$row getOrient]]; set best_gap $gap }
        }
    }
    if {$best eq ""} { utl::error FLW 981 "no free gap of [expr {$width / 1000.0}] um near the synchronizer" }
    return $best
}
set width [expr {[[$stage1_inst getMaster] getWidth] + [[$stage2_inst getMaster] getWidth]}]
lassign [free_gap $width [$stage1_inst getLocation]] x y orient
foreach stage [list $stage1_inst $stage2_inst] {
    $stage setOrient $orient
    $stage setLocation $x $y
    incr x [[$stage getMaster] getWidth]
}
check_placement -verbose
lassign [$stage1_inst getLocation] x1 y1
lassign [$stage2_inst getLocation] x2 y2
if {$y1 != $y2 || $x2 != $x1 + [[$stage1_inst getMaster] getWidth]} { utl::error FLW 977 "synchronizer stages not side by side" }
utl::info FLW 977 "synchronizer stages side by side at [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]"
foreach inst $added {
    lassign [$inst getLocation] x y
    utl::info FLW 978 "[$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Route the touched nets again from scratch, and leave every other wire as it was.
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[$net isSpecial]} { utl::error FLW 979 "the change touches the supply net [$net getName]" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted [$net getName]
}
utl::info FLW 980 "[llength $rerouted] nets to route: [lsort $rerouted]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/functional_eco_drc.rpt -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
