# Paths through the used spares

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(STAGE).odb
set ::clock_tree_built 1

# extract the wires, then read the constraints
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE).$::env(TIMING_NAME).eco.spef
read_spef $::env(STAGE).$::env(TIMING_NAME).eco.spef
file delete $::env(STAGE).$::env(TIMING_NAME).eco.spef
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# read the used spares from the list
set gates {}
set flops {}
set handle [open $::env(ECO_SPARES)]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name role kind
    if {$kind eq "register"} { lappend flops $name } elseif {$kind eq "gate"} { lappend gates $name }
}
close $handle
set gate_cells [get_cells $gates]
set flop_cells [get_cells [concat $flops [list {u_regs.read_data[2]$_SDFF_PP0_}]]]
puts "eco paths: [llength $gate_cells] gates, [llength $flop_cells] flip-flops"
if {[llength $gate_cells] != [llength $gates] || [llength $gate_cells] == 0 || [llength $flop_cells] != [llength $flops] + 1} {
    error "eco paths: the used spares were not all found"
}

# report the worst paths through the used gates and into the used and changed flip-flops
foreach delay {max min} {
    set through [lindex [find_timing_paths -path_delay $delay -through $gate_cells] 0]
    set into [lindex [find_timing_paths -path_delay $delay -to $flop_cells] 0]
    foreach {what path} [list through $through into $into] {
        if {$path eq ""} { error "eco paths: no $delay path $what the used spares" }
        puts [format "eco paths: %s worst %s slack %.1f ps, %s to %s" $what [expr {$delay eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
# report each used flip-flop's D and the changed read data bit, which the scan paths above may hide
foreach cell $flop_cells {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
        # Hold between clk and hclk is a false path, so the synchronizer's first stage has no hold check.
        if {$path eq "" && $delay eq "min"} {
            puts "eco paths: [get_full_name $pin] has no hold check"
            continue
        }
        if {$path eq ""} { error "eco paths: no $delay path to [get_full_name $pin]" }
        puts [format "eco paths: %s %s slack %.1f ps from %s" [get_full_name $pin] [expr {$delay eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}
report_checks -path_delay max -through $gate_cells -group_path_count 3 -format end
report_checks -path_delay min -to $flop_cells -group_path_count 3 -format end
report_checks -path_delay max -through $gate_cells -fields {fanout cap slew} -digits 1
report_checks -path_delay min -to $flop_cells -digits 1
