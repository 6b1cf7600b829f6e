# The first clk spare flip-flop moved to the head of chain 0, right behind scan_in[0]
# expect: starts its chain

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Find the first clk spare flip-flop and the net of scan_in[0].
set spare NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match spare_*_flop_clk_0 [$inst getName]]} { set spare $inst; break }
}
set scan_in [[$block findBTerm "scan_in\[0\]"] getNet]
if {$spare eq "NULL" || $scan_in eq "NULL"} {
    puts "no clk spare flip-flop or no scan_in[0] net found"
    exit 1
}

# Hang its scan input on the port, with its keep flag lifted for the edit. The report reads connectivity only, so
# the copy is not routed again.
set kept [$spare isDoNotTouch]
$spare setDoNotTouch 0
set scan_input [$spare findITerm SI]
$scan_input disconnect
$scan_input connect $scan_in
$spare setDoNotTouch $kept
puts "[$spare getName] now follows scan_in\[0\]"
write_db $::env(CASE_OUTPUT)
