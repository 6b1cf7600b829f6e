# Global-route congestion per gcell

# libraries, design and constraints
foreach lib $::env(CONGESTION_LIBS) { read_liberty $lib }
foreach lef $::env(CONGESTION_LEFS) { read_lef $lef }
read_def $::env(CONGESTION_DEF)
read_sdc $::env(CONGESTION_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)

# Set the layers and capacity adjustments as the flow does before global routing.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_FILE)

# route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_WORK)/overflow.rpt -verbose

# Write capacity and usage of every gcell and layer, one row of gcells per line.
proc write_grid {stream kind} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        puts "congestion: no gcell grid after global routing"
        exit 1
    }
    set tech [ord::get_db_tech]
    set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        if {$level < $lowest || $level > $highest} continue
        set name [$layer getName]
        for {set row 0} {$row < $rows} {incr row} {
            set capacity {}
            set usage {}
            for {set column 0} {$column < $columns} {incr column} {
                lappend capacity [$grid getCapacity $layer $column $row]
                lappend usage [$grid getUsage $layer $column $row]
            }
            if {$kind eq "routed"} {
                puts $stream "capacity $name $row $capacity"
            }
            puts $stream "$kind $name $row $usage"
        }
    }
    puts "congestion: wrote the $kind usage"
}

set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set stream [open $::env(CONGESTION_WORK)/gcells.txt w]
puts $stream "dbu [$block getDbUnitsPerMicron]"
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $stream "grid_x [$grid getGridX]"
puts $stream "grid_y [$grid getGridY]"
write_grid $stream routed

# Route again without signal nets.
# The usage of a gcell also counts its blocked tracks and the tracks kept back by the adjustments, so the empty
# design's usage is taken off both usage and capacity, which leaves wires against the tracks they may use.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr removed
}
puts "congestion: $removed signal nets removed"
global_route
write_grid $stream empty
close $stream
