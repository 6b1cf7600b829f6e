# Standard-cell power from simulated activity

# libraries and design
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
set design $::env(POWER_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(POWER_LEFS) { read_lef $lef }
    read_def $design
}
read_sdc $::env(POWER_SDC)

# parasitics
set platform $::env(PLATFORM_DIR)
if {$::env(POWER_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(POWER_WORK)/extracted.spef
    read_spef $::env(POWER_WORK)/extracted.spef
    puts "power: parasitics extracted from the routed wires"
} else {
    source $platform/setRC.tcl
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    puts "power: parasitics estimated from placement"
}

# activity
foreach {name vcd} $::env(POWER_ACTIVITY) {
    read_vcd -scope dut $vcd
    puts "power: activity of $name from $vcd"
    report_activity_annotation
    report_power

    # Split off the macros, so that only standard cells count.
    lassign [sta::design_power [sta::cmd_scene]] \
        total_internal total_switching total_leakage total \
        seq_internal seq_switching seq_leakage sequential \
        comb_internal comb_switching comb_leakage combinational \
        clock_internal clock_switching clock_leakage clock \
        macro_internal macro_switching macro_leakage macro
    puts [format "POWER %s total_mw %.4f macro_mw %.4f sequential_mw %.4f combinational_mw %.4f clock_mw %.4f" \
              $name [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$sequential * 1e3}] \
              [expr {$combinational * 1e3}] [expr {$clock * 1e3}]]
}
