# One clk flip-flop taken off the clock tree and hung on the clock port
# expect: straight on the port, with no buffer above

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set port [[$block findBTerm clk] getNet]

# Move the first color queue flip-flop's clock pin to the port net.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_back_end.u_color_queue.* [$inst getName]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $port
        puts "moved [$inst getName] to the clk port"
        break
    }
}
write_db $::env(CASE_OUTPUT)
