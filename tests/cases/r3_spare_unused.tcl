# The set gate of the error flag left without its load, so that a listed spare does no work
# expect: spare_46_nand2_0 is listed as used but drives no load

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Take the output of the set gate off its net.
set gate [$block findInst spare_46_nand2_0]
if {$gate eq "NULL"} {
    puts "no spare_46_nand2_0"
    exit 1
}
set kept [$gate isDoNotTouch]
$gate setDoNotTouch 0
set iterm [$gate findITerm Y]
set net [$iterm getNet]
if {$net eq "NULL"} {
    puts "spare_46_nand2_0/Y is open already"
    exit 1
}
$net setDoNotTouch 0
$iterm disconnect
$gate setDoNotTouch $kept
puts "spare_46_nand2_0/Y taken off [$net getName]"
write_db $::env(CASE_OUTPUT)
