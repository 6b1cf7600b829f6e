# The first clk spare flip-flop left free to resize on a routed layout
# expect: flop_clk_0 is not kept

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Clear the keep flag of the first clk spare flip-flop.
set spare NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match spare_*_flop_clk_0 [$inst getName]]} { set spare $inst; break }
}
if {$spare eq "NULL"} {
    puts "no clk spare flip-flop found"
    exit 1
}
$spare setDoNotTouch 0
puts "[$spare getName] is no longer kept"
write_db $::env(CASE_OUTPUT)
