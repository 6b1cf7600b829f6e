# Bad case for the placement checks: an SRAM moved across the die edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[[$block getDieArea] xMax] - 1000}] 0
        break
    }
}
