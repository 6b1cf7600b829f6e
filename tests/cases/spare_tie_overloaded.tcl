# Every input of module 00 tied through its first TIELOx1, so that one tie drives all of them
# expect: above the tie fanout

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Move the loads of the second tie net onto the first.
set first [$block findNet spare_00_low_0]
set second [$block findNet spare_00_low_1]
if {$first eq "NULL" || $second eq "NULL"} {
    puts "module 00 has no tie nets"
    exit 1
}
set moved 0
$first setDoNotTouch 0
$second setDoNotTouch 0
foreach iterm [$second getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [$iterm getInst]
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $iterm disconnect
    $iterm connect $first
    $gate setDoNotTouch $kept
    incr moved
}
$first setDoNotTouch 1
$second setDoNotTouch 1
puts "$moved pins moved from spare_00_low_1 to spare_00_low_0"
write_db $::env(CASE_OUTPUT)
