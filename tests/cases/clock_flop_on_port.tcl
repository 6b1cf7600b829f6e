# One clk flip-flop taken off the clock tree and hung on the clock port
# expect: straight on the port, with no buffer above (u_back_end.u_color_queue

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set port [[$block findBTerm clk] getNet]

# Find the first color queue flip-flop.
set pin NULL
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_back_end.u_color_queue.* [$inst getName]]} {
        set pin [$inst findITerm CLK]
        break
    }
}
if {$pin eq "NULL"} {
    puts "no color queue flip-flop found"
    exit 1
}
set leaf [$pin getNet]
set routed [expr {[$leaf getWire] ne "NULL"}]

# Move its clock pin to the port net.
# On a routed database the old wires would leave the port net open and the leaf net touching the moved pin, and
# extraction refuses such a layout. Both nets are therefore routed again on the flow's layers, so that the copy is
# a sound layout and only the tree is wrong. A fault left in the metal stops extraction, so the report then fails
# for another reason than the expected one, and the case fails.
if {$routed} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental
}
$pin disconnect
$pin connect $port
puts "moved [[$pin getInst] getName] from [$leaf getName] to the clk port"

if {$routed} {
    foreach net [list $port $leaf] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7
    puts "rerouted [$port getName] and [$leaf getName]"
}

write_db $::env(CASE_OUTPUT)
