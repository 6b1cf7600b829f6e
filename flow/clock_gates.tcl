# Clock gates near the clock root

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock [$block findBTerm $::env(PIN_CLOCK)]
set pin [$clock getBBox]
if {[$pin dx] == 0} { utl::error FLW 951 "the clock pin is not placed" }
set root_x [expr {([$pin xMin] + [$pin xMax]) / 2}]

# Put the unit clock gates in a row just inside the core above the clock pin, so that each gate stops its whole subtree.
# Detailed placement legalizes them. Gates below a unit gate, such as the residual store entries', stay by their
# registers.
set core [$block getCoreArea]
set root_net [$clock getNet]
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq $root_net} { lappend gates [$inst getName] }
}
set step [expr {round(2.0 * $dbu)}]
set x [expr {$root_x - [llength $gates] * $step / 2}]
set y [expr {[$core yMin] + round(1.0 * $dbu)}]
foreach name [lsort -dictionary $gates] {
    [$block findInst $name] setLocation $x $y
    incr x $step
}
utl::info FLW 952 "[llength $gates] clock gates placed by the clock root"
