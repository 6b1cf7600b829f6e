# Power of each instance in one activity window

# libraries, design and constraints
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
set design $::env(POWER_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(POWER_LEFS) { read_lef $lef }
    read_def $design
}
read_sdc $::env(POWER_SDC)

# parasitics extracted from the routed wires, as the ratio script wrote them
read_spef $::env(POWER_SPEF)
read_vcd -scope dut $::env(POWER_VCD)
report_activity_annotation

# The design's groups, to check the instance sums against.
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] \
    total_internal total_switching total_leakage total \
    seq_internal seq_switching seq_leakage sequential \
    comb_internal comb_switching comb_leakage combinational \
    clock_internal clock_switching clock_leakage clock \
    macro_internal macro_switching macro_leakage macro
puts [format "POWER total_mw %.4f macro_mw %.4f sequential_mw %.4f combinational_mw %.4f clock_mw %.4f leakage_mw %.4f" \
          [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$sequential * 1e3}] \
          [expr {$combinational * 1e3}] [expr {$clock * 1e3}] [expr {$total_leakage * 1e3}]]

# one line per instance: name, master, internal, switching, leakage in W
set out [open $::env(POWER_INSTANCES) w]
puts $out "instance\tmaster\tinternal_w\tswitching_w\tleakage_w"
set count 0
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $out "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage"
    incr count
}
close $out
puts "power: $count instances written to $::env(POWER_INSTANCES)"

# Clock nets from the pins that POWER_CLOCK_PINS names up to the clock ports, one line per load pin.
if {[info exists ::env(POWER_CLOCK_NETS)]} {
    set out [open $::env(POWER_CLOCK_NETS) w]
    puts $out [join {net net_f wire_f driver driver_density driver_origin load load_f load_density load_origin} "\t"]
    set queue [get_pins -quiet $::env(POWER_CLOCK_PINS)]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1

        # Follow only the driver's inputs that the timer clocks, so that a clock gate's enable is left behind.
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] == 1} {
            set source [get_full_name $driver]
            lassign [get_property $driver activity] source_density duty source_origin
            foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
                if {[lindex [get_property $input activity] 2] eq "clock"} { lappend queue $input }
            }
        } else {
            set source "port:[join [lmap port [get_ports -quiet -of_objects $net] { get_full_name $port }] ,]"
            set source_density -
            set source_origin -
        }

        set net_f [$net capacitance $scene max]
        set wire_f [$net wire_capacitance $scene max]
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            set port [$load liberty_port]
            set load_f [expr {$port eq "NULL" ? "-" : [$port capacitance $scene max]}]
            lassign [get_property $load activity] density duty origin
            puts $out [join [list [get_full_name $net] $net_f $wire_f $source $source_density $source_origin \
                [get_full_name $load] $load_f $density $origin] "\t"]
        }
    }
    close $out
    puts "power: [dict size $seen] clock nets written to $::env(POWER_CLOCK_NETS)"
}
