# STATUS.ERROR and revision 3 from the spares

source [file join [file dirname [info script]] .. flow eco_query.tcl]
source [file join [file dirname [info script]] eco_routines.tcl]
set splice [file normalize [file join [file dirname [info script]] .. scripts eco_splice.py]]

set start_def $::env(ECO_START_DEF)
set out_def $::env(ECO_DEF)
set scratch_def [file rootname $out_def].scratch.def
set layers $::env(ECO_LAYERS)

# read the base layout, with the keep flags of its database
read_db $::env(ECO_START_ODB)
set keep [keep_flags]
set pin_order [file rootname $out_def].pins
set handle [open $pin_order w]
foreach bterm [[ord::get_db_block] getBTerms] { puts $handle [$bterm getName] }
close $handle
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $start_def
set block [ord::get_db_block]
set registers [registers]

# find the two error events by their registers
# Both registers hold their event true, so their inverted outputs carry the events low.
set events {}
foreach name {u_back_end.u_color_queue.color_error u_back_end.u_codebook.load_framing_error} {
    if {![dict exists $registers $name]} { utl::error FLW 200 "no register $name" }
    set register [dict get $registers $name]
    lappend events [pin_net $register QN]
    utl::info FLW 201 "event $name: inverted on [[pin_net $register QN] getName]"
}

# find the counters' clear
# It is the OR gate that joins the clk domain's reset with the CLEAR decode of the bridge's held registers.
set bypass [$block findInst u_reset_sync.u_bypass_mux]
if {$bypass eq "NULL"} { utl::error FLW 202 "no reset bypass u_reset_sync.u_bypass_mux" }
set candidates {}
foreach reset_net [same_polarity_nets [pin_net $bypass Y]] {
    foreach iterm [$reset_net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match OR2x* [[$gate getMaster] getName]]} continue
        set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
        if {[dict exists [fanin_registers [pin_net $gate $other] 6] u_regs.u_bridge.held_write_data]} {
            lappend candidates $gate
        }
    }
}
if {[llength $candidates] != 1} { utl::error FLW 203 "[llength $candidates] gates join the reset with the CLEAR decode, 1 expected" }
set clear_gate [lindex $candidates 0]
set clear_net [pin_net $clear_gate Y]
utl::info FLW 204 "counters' clear: [$clear_net getName] from [$clear_gate getName]"

# find the read data register of STATUS bit 2 and its D
if {![dict exists $registers u_regs.read_data\[2\]]} { utl::error FLW 205 "no register u_regs.read_data\[2\]" }
set read_register [dict get $registers u_regs.read_data\[2\]]
set read_input [pin_net $read_register D]
set read_gate [net_driver $read_input]
utl::info FLW 206 "read data bit 2: [$read_register getName], D on [$read_input getName] from [$read_gate getName]"

# find the read strobe of the hclk registers
# It is the input of the bit's D gate that decodes address bits 11:4 and hresetn and reaches the D gates of other
# read data bits. Without hresetn in it, the select would show the flag in the read data during the hclk reset.
set read_gates {}
dict for {name register} $registers {
    if {[string match u_regs.read_data\\\[*\\\] $name]} { dict set read_gates [net_driver [pin_net $register D]] 1 }
}
set strobe ""
foreach iterm [$read_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set ports [fanin_ports $net 8]
    set decoded [dict exists $ports hresetn]
    for {set bit 4} {$bit < 12} {incr bit} {
        if {![dict exists $ports ahb_addr\[$bit\]]} { set decoded 0 }
    }
    set reached 0
    foreach load [$net getITerms] { if {[dict exists $read_gates [$load getInst]]} { incr reached } }
    if {$decoded && $reached >= 4} {
        if {$strobe ne ""} { utl::error FLW 207 "two read strobes: [$strobe getName] and [$net getName]" }
        set strobe $net
    }
}
if {$strobe eq ""} { utl::error FLW 208 "no read strobe of the hclk registers at [$read_gate getName]" }
set strobe_n [inverted $strobe]
utl::info FLW 209 "read strobe: [$strobe getName], inverted on [$strobe_n getName]"

# find address bits 3 and 2 and CLK_RESET
set address_3 [port_net ahb_addr\[3\]]
set address_3_n [inverted $address_3]
set address_2 [port_net ahb_addr\[2\]]
if {![dict exists $registers u_regs.u_bridge.u_reset_sync.stage2]} { utl::error FLW 210 "no CLK_RESET synchronizer" }
set clk_reset [inverted [pin_net [dict get $registers u_regs.u_bridge.u_reset_sync.stage2] QN]]
utl::info FLW 211 "address bit 3 inverted on [$address_3_n getName], bit 2 on [$address_2 getName], CLK_RESET on [$clk_reset getName]"

# take the spares nearest the logic that they join
set event_place [mean_place [list [net_driver [lindex $events 0]] [net_driver [lindex $events 1]]]]
set flag [take_spare flop_clk [mean_place [list [net_driver [lindex $events 0]] [net_driver [lindex $events 1]] $clear_gate]] u_regs.error_n]
set flag_gate [take_spare oai21 [center $flag] "the flag's next state: OAI21 of the flag, the set and the active-low clear"]
set set_gate [take_spare nand2 $event_place "the set: NAND2 of the two inverted error events"]
set clear_inverter [take_spare inv [center $clear_gate] "the active-low clear: the counters' clear inverted"]
lassign [take_spare_pair [center $read_register] u_regs.u_error_sync.stage1 u_regs.u_error_sync.stage2_n] first_stage second_stage
set read_mux [take_spare ao22 [center $read_register] "read data bit 2: the old D, or the flag in a STATUS read"]
set select_gate [take_spare or4 [center $read_mux] "the STATUS select inverted: OR4 of the inverted strobe, inverted address bit 3, address bit 2 and CLK_RESET"]
set select_inverter [take_spare inv [center $read_mux] "the STATUS select: the OR4 inverted"]
set tie_high [module_tie $read_mux]

# connect the flag
set touched {}
set set_net [new_net eco_error_set]
set clear_n [new_net eco_error_clear_n]
set flag_next [new_net eco_error_next]
set flag_out [pin_net $flag QN]
move_pin $set_gate A [lindex $events 0]
move_pin $set_gate B [lindex $events 1]
move_pin $set_gate Y $set_net
move_pin $clear_inverter A $clear_net
move_pin $clear_inverter Y $clear_n
move_pin $flag_gate A1 $flag_out
move_pin $flag_gate A2 $set_net
move_pin $flag_gate B $clear_n
move_pin $flag_gate Y $flag_next
move_pin $flag D $flag_next

# connect the synchronizer
move_pin $first_stage D $flag_out
move_pin $second_stage D [pin_net $first_stage QN]

# select the flag into read data bit 2
set select_n [new_net eco_error_select_n]
set select [new_net eco_error_select]
set high [new_net eco_error_tie_high]
set read_next [new_net eco_error_read_data]
move_pin $select_gate A $strobe_n
move_pin $select_gate B $address_3_n
move_pin $select_gate C $address_2
move_pin $select_gate D $clk_reset
move_pin $select_gate Y $select_n
move_pin $select_inverter A $select_n
move_pin $select_inverter Y $select
move_pin $tie_high H $high
move_pin $read_mux A1 $read_input
move_pin $read_mux A2 $high
move_pin $read_mux B1 [pin_net $second_stage QN]
move_pin $read_mux B2 $select
move_pin $read_mux Y $read_next
move_pin $read_register D $read_next

# move ID bit 0 to its spare high tie
set revision_tie [$block findInst {u_regs.u_revision.g_bit[0].g_tie.u_tie}]
set revision_spare [$block findInst spare_revision_0]
if {$revision_tie eq "NULL" || $revision_spare eq "NULL"} { utl::error FLW 212 "no revision tie or spare of ID bit 0" }
if {![string match TIELO* [[$revision_tie getMaster] getName]] || ![string match TIEHI* [[$revision_spare getMaster] getName]]} {
    utl::error FLW 213 "ID bit 0 is not on a low tie with a high spare"
}
set revision_net [pin_net $revision_tie L]
[$revision_tie findITerm L] disconnect
[$revision_spare findITerm H] connect $revision_net
touch $revision_net
record_spare $revision_spare "ID bit 0: revision 0x03" tie
utl::info FLW 214 "ID bit 0: [$revision_net getName] moved from [$revision_tie getName] to [$revision_spare getName]"

# check the used gates
foreach inst [used_spares] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { utl::error FLW 215 "[$inst getName]/[[$iterm getMTerm] getName] is open" }
    }
}
set names [lmap net $::touched { $net getName }]
utl::info FLW 216 "[llength [used_spares]] spares used, [llength $names] nets to route: [join $names {, }]"
write_spare_list $::env(ECO_SPARES)
set handle [open [file rootname $::env(ECO_SPARES)].nets w]
puts $handle [join $names \n]
close $handle

# hold every other net as special wiring
set held [hold_nets_except $::touched]
utl::info FLW 217 "$held nets held"

# route the touched nets
source $::env(FASTROUTE_TCL)
set_net_routing -layers $layers $::touched
global_route
set drc_report [file rootname $out_def].drc.rpt
detailed_route -no_timing -output_drc $drc_report -verbose 1
write_def $scratch_def

# splice the touched nets into the base DEF
# The block's pins keep the base database's order, so that the abstract lists them as release 1.3's does.
puts [exec python3 $splice --start $start_def --routed $scratch_def --pin-order $pin_order --out $out_def {*}$names]

# check the changed layout
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $out_def
set block [ord::get_db_block]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { utl::error FLW 218 "net $name has no wiring" }
}
set faults [check_wiring]
if {$faults} { utl::error FLW 219 "$faults wiring faults in $out_def" }
set check_report [file rootname $out_def].check.rpt
detailed_route -check_only -output_drc $check_report
set handle [open $check_report]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$violations} { utl::error FLW 220 "$violations routing violations in $out_def, see $check_report" }
utl::info FLW 221 "no wiring faults and no routing violations"

# set the keep flags as the base database has them
set_keep_flags $keep
utl::info FLW 222 "keep flags of [llength [dict get $keep insts]] cells and [llength [dict get $keep nets]] nets set as in the base"
write_db $::env(ECO_ODB)
utl::info FLW 223 "STATUS.ERROR and revision 0x03 written, [llength $names] nets routed"
