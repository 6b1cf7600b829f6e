# After the clock tree

# Read the constraints again, so that port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Keep the cells at the signal ports. Sign-off wants a cell between each port and its logic, and timing repair
# otherwise folds a port's buffer into a rebuilt gate.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
        incr kept
    }
}
utl::info FLW 961 "$kept cells at signal ports kept from timing repair"

# Keep the spare flip-flops as placed, LVT, now that the tree reaches them.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_flop_} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
utl::info FLW 962 "$spare_flops spare flip-flops kept"

repair_timing_helper
detailed_placement
