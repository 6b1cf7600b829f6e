# Slack kept for fixes from the spares

# The layout times these paths tighter than sign-off does, so that a later fix from the spares finds the setup
# slack that the specification gives it: 60 ps on every path into a decoder control register outside the pointer
# loop, and 200 ps on every path from a clk register into a handshake register of the record and color queues. The
# loop's registers keep none, because the loop can't be split. Sign-off and the hand-off views time them as the
# mode's constraints say.
set reserve_control 60
set reserve_handshake 200
set handshake_registers {
    u_front_end.u_record_queue.hold_data* u_front_end.u_record_queue.hold_valid*
    u_front_end.u_record_queue.ready_flop* u_front_end.u_record_queue.count*
    u_back_end.u_color_queue.output_data* u_back_end.u_color_queue.output_valid*
    u_back_end.u_color_queue.ready_count* u_back_end.u_color_queue.count*
}

set loop_registers {window window_count ahead extra extra_count position fetch_position expect_level residuals_left}

# Sort the registers into the two groups.
set control_pins {}
set handshake_pins {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set register [regsub {^u_front_end\.g_decoder\[[0-9]+\]\.u_decoder\.([a-z_]+)[\[$].*} $name {\1}]
    if {[string match u_front_end.g_decoder*.u_decoder.* $name] && ![string match *.g_store* $name]
        && ![string match *_data* $name] && $register ni $loop_registers} {
        lappend control_pins $pin
    }
    foreach pattern $handshake_registers {
        if {[string match $pattern $name]} { lappend handshake_pins [get_pins [regsub {/CLK$} $name /D]] }
    }
}

# decoder control: a clock uncertainty 60 ps above the clock's own
set_clock_uncertainty -setup [expr {$clk_setup_uncertainty + $reserve_control}] $control_pins

# handshake registers, from registers only
# Paths from the ports keep their budgets: the interface fixes those, and their hold delay takes the rest.
set_max_delay [expr {$clk_period - $reserve_handshake}] -from [all_registers -clock [get_clocks clk] -clock_pins] \
    -to $handshake_pins
