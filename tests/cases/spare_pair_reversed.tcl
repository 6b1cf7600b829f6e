# The two flip-flops of one hclk spare pair in reverse order on their chain: the first stage's name moves to the
# second flip-flop and back, so that the chain shifts the second stage first
# expect: does not follow

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# the first hclk module that holds a pair
set first NULL
set second NULL
foreach module [lsort [lmap inst [$block getInsts] {
    if {[regexp {^(spare_\d+_flop_hclk)_0$} [$inst getName] -> module]} { set module } else { continue }
}]] {
    set first [$block findInst ${module}_0]
    set second [$block findInst ${module}_1]
    if {$first ne "NULL" && $second ne "NULL"} break
}
if {$first eq "NULL" || $second eq "NULL"} {
    puts "no hclk spare pair found"
    exit 1
}

# Swap the names only. The report reads names and connectivity, so the copy is not routed again.
set name [$first getName]
$first rename ${name}_swap
$second rename $name
$first rename [regsub {_0_swap$} ${name}_swap {_1}]
puts "swapped the names of [$first getName] and [$second getName]"
write_db $::env(CASE_OUTPUT)
