# One spare gate that the list does not name taken off its tie, as an unrecorded change would leave it
# expect: spare_10_nand2_0/A is not tied low

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Move the first input of a free NAND2 onto the net of ID bit 0.
set gate [$block findInst spare_10_nand2_0]
set net [$block findNet {u_regs.revision[0]}]
if {$gate eq "NULL" || $net eq "NULL"} {
    puts "no spare_10_nand2_0 or no net of ID bit 0"
    exit 1
}
set kept [$gate isDoNotTouch]
$gate setDoNotTouch 0
set iterm [$gate findITerm A]
set tie [$iterm getNet]
set net_kept [$net isDoNotTouch]
$tie setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$iterm connect $net
$tie setDoNotTouch 1
$net setDoNotTouch $net_kept
$gate setDoNotTouch $kept
puts "spare_10_nand2_0/A moved from [$tie getName] to [$net getName]"
write_db $::env(CASE_OUTPUT)
