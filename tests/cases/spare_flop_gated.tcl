# One spare flip-flop moved from the ungated clock root to a leaf below a clock gate
# expect: is not on the ungated root of clk

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Find the output of a clock gate and the first clk spare flip-flop.
set leaf NULL
set spare NULL
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$leaf eq "NULL" && [string match ICG* $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        set leaf [[$inst findITerm GCLK] getNet]
    }
    if {$spare eq "NULL" && [string match spare_*_flop_clk_* [$inst getName]]} { set spare [$inst findITerm CLK] }
}
if {$leaf eq "NULL" || $spare eq "NULL"} {
    puts "no gated leaf or no clk spare flip-flop found"
    exit 1
}

# Move the clock pin only, with the flip-flop's keep flag lifted for the edit. The report reads connectivity, so
# the copy is not routed again.
set flop [$spare getInst]
set kept [$flop isDoNotTouch]
$flop setDoNotTouch 0
$spare disconnect
$spare connect $leaf
$flop setDoNotTouch $kept
puts "moved [[$spare getInst] getName] to [$leaf getName]"
write_db $::env(CASE_OUTPUT)
