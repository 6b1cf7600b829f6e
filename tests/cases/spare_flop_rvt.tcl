# The first clk spare flip-flop swapped to RVT
# expect: flop_clk_0 is not of Vt

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Find the first clk spare flip-flop and its RVT twin.
set spare NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match spare_*_flop_clk_0 [$inst getName]]} { set spare $inst; break }
}
if {$spare eq "NULL"} {
    puts "no clk spare flip-flop found"
    exit 1
}
set master [[$spare getMaster] getName]
set twin [[ord::get_db] findMaster [regsub {_L$} $master _R]]
if {$twin eq "NULL"} {
    puts "no RVT twin of $master"
    exit 1
}

# Swap the master as a Vt recovery would. The copy is not routed again.
$spare setDoNotTouch 0
$spare swapMaster $twin
$spare setDoNotTouch 1
puts "[$spare getName] is now [$twin getName]"
write_db $::env(CASE_OUTPUT)
