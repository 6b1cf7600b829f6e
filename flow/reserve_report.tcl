# Slack kept for spare fixes

foreach lib $::env(RESERVE_LIBS) { read_liberty $lib }
read_db $::env(RESERVE_DESIGN)

# Extract the routed wires, then read the functional constraints with the layout's reserve on top.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESERVE_WORK)/reserve.spef
read_spef $::env(RESERVE_WORK)/reserve.spef
set ::clock_tree_built 1
read_sdc $::env(RESERVE_MODE_SDC)
read_sdc $::env(RESERVE_SDC)
set_propagated_clock [all_clocks]
set margin [expr {[info exists ::env(RESERVE_MARGIN)] ? $::env(RESERVE_MARGIN) : 0}]
set failures 0

# Report the worst path of a group, as setup slack at SS without and with the reserve.
proc worst {title paths reserve held} {
    global margin failures
    if {![llength $paths]} {
        puts "reserve report: FAIL no timed path for $title"
        incr failures
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "reserve report: %-40s %7.1f ps (%s to %s)" $title [expr {$slack + $reserve}] $start $end]
    if {$held && $slack < $margin} {
        puts "reserve report: FAIL $title keeps less than $reserve ps"
        incr failures
    }
}

# decoder control registers
set control_d [lmap pin $control_pins { get_pins [regsub {/CLK$} [get_full_name $pin] /D] }]
puts "reserve report: [llength $control_d] decoder control registers, [llength $loop_registers] kinds of pointer loop register, [llength $handshake_pins] handshake registers"
worst "decoder control, every path" [find_timing_paths -path_delay max -to $control_d -sort_by_slack] $reserve_control 1

# pointer loop registers, which keep no reserve
set loop_d {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set register [regsub {^u_front_end\.g_decoder\[[0-9]+\]\.u_decoder\.([a-z_]+)[\[$].*} $name {\1}]
    if {[string match u_front_end.g_decoder*.u_decoder.* $name] && $register in $loop_registers} {
        lappend loop_d [get_pins [regsub {/CLK$} $name /D]]
    }
}
worst "pointer loop (not held)" [find_timing_paths -path_delay max -to $loop_d -sort_by_slack] 0 0

# handshake registers, from registers and from the ports
worst "handshake, from registers" [find_timing_paths -path_delay max -sort_by_slack \
    -from [all_registers -clock [get_clocks clk] -clock_pins] -to $handshake_pins] $reserve_handshake 1
worst "handshake, from ports (not held)" [find_timing_paths -path_delay max -sort_by_slack \
    -from [all_inputs] -to $handshake_pins] 0 0

if {$failures} {
    puts "reserve report: $failures failures"
    exit 1
}
puts "reserve report: all passed"
