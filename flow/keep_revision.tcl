# Revision tie cells

# Keep the tie cells of the revision and their nets from dead-logic removal and tie repair, which would remove or
# rename them, so that a later revision is a change of metal alone.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    if {![string match u_regs.u_revision.* [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr kept
}
if {$kept != 8} { utl::error FLW 925 "$kept revision tie cells found, 8 expected" }
utl::info FLW 926 "$kept revision tie cells and their nets kept"
