# Bad case for the placement checks: one cell's VDD pin taken off its net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL"} {
        $iterm disconnect
        break
    }
}
