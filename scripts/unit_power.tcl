# Power of each instance in one activity window

# libraries, design and constraints
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_DESIGN)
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
