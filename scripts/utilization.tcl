# Placed utilization

read_db $::env(UTILIZATION_DESIGN)

# Sum cells, taps and macros, leaving out fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area(cells) 0.0
set area(taps) 0.0
set area(macros) 0.0
set count(cells) 0
set count(taps) 0
set count(macros) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {$type eq "CORE_SPACER"} {
        continue
    } else {
        set kind cells
    }
    set area($kind) [expr {$area($kind) + $size}]
    incr count($kind)
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
puts [format "UTILIZATION placed cells %d cells_um2 %.1f taps %d taps_um2 %.1f macros %d macros_um2 %.1f core_um2 %.1f percent %.2f" \
          $count(cells) $area(cells) $count(taps) $area(taps) $count(macros) $area(macros) $core_area \
          [expr {100.0 * $used / $core_area}]]
