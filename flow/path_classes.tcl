# Setup slack by class of path

foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
read_db $::env(CLASS_DB)

# Extract routed wires before the constraints are read, so that the reference pins are chosen on real latencies.
set tree_built [expr {[info exists ::env(CLASS_TREE_BUILT)] && $::env(CLASS_TREE_BUILT)}]
if {$tree_built} { set ::clock_tree_built 1 }
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
if {$::env(CLASS_PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(CLASS_WORK)/classes.spef
    read_spef $::env(CLASS_WORK)/classes.spef
    read_sdc $::env(CLASS_SDC)
} else {
    read_sdc $::env(CLASS_SDC)
    estimate_parasitics -placement
}
if {$tree_built} { set_propagated_clock [all_clocks] }

# Classes in the order in which a path is sorted into them: by its ports first, then by the clocks, the SRAMs and
# the unit of its endpoint. Each entry is a name, a start pattern and an end pattern, on full pin or port names.
set decoder u_front_end.g_decoder*.u_decoder
set loop_registers {window window_count ahead extra extra_count position fetch_position expect_level residuals_left}
set classes {
    {"record port"             rec_*            *}
    {"record port"             *                rec_*}
    {"color port"              col_*            *}
    {"color port"              *                col_*}
    {"codebook stream"         cb_*             *}
    {"codebook stream"         *                cb_*}
    {"residual stream"         res_*            *}
    {"residual stream"         *                res_*}
    {"core reset"              rst_n            *}
    {"scan ports"              scan_*           *}
    {"scan ports"              *                scan_*}
    {"AHB side"                ahb_*            *}
    {"AHB side"                hresetn          *}
    {"AHB side"                *                ahb_*}
    {"from SRAMs"              *.u_macro/*      *}
    {"to SRAMs"                *                *.u_macro/*}
}
foreach register $loop_registers {
    lappend classes [list "decoder pointer loop" * "$decoder.$register\\\[*" ]
    lappend classes [list "decoder pointer loop" * "$decoder.$register\$*" ]
}
lappend classes [list "decoder data and stores" * "$decoder.g_store*"]
lappend classes [list "decoder data and stores" * "$decoder.*_data*"]
lappend classes [list "decoder other control" * "$decoder.*"]
lappend classes {"basis evaluator" * u_back_end.u_basis.*}
lappend classes {"lanes" * u_back_end.u_lane_array.*}
lappend classes {"codebook store" * u_back_end.u_codebook.*}
lappend classes {"sequencer" * u_back_end.u_sequencer.*}
lappend classes {"color queue" * u_back_end.u_color_queue.*}
lappend classes {"record queue" * u_front_end.u_record_queue.*}
lappend classes {"residual buffer" * u_front_end.u_residual_buffer.*}
lappend classes {"registers, clk side" * u_regs.*}
lappend classes {"other" * *}

proc class_of {start end start_clock end_clock} {
    global classes
    if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} { return "crossings" }
    if {$start_clock eq "hclk" && $end_clock eq "hclk"} { return "AHB side" }
    foreach entry $classes {
        lassign $entry name start_pattern end_pattern
        if {[string match $start_pattern $start] && [string match $end_pattern $end]} { return $name }
    }
    return "other"
}

# Take the worst path of every endpoint below the bound and sort it into its class.
set bound $::env(CLASS_BOUND)
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $bound \
               -sort_by_slack]
puts "path classes: [llength $paths] endpoints below $bound ps at $::env(CLASS_CORNER), $::env(CLASS_PARASITICS) parasitics"
if {![llength $paths]} {
    puts "path classes: FAIL no endpoint below $bound ps"
    exit 1
}
set names {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property [get_property $path startpoint_clock] name]
    set end_clock [get_property [get_property $path endpoint_clock] name]
    set slack [get_property $path slack]
    set class [class_of $start $end $start_clock $end_clock]
    if {![info exists worst($class)]} {
        lappend names $class
        set worst($class) [list $slack $start $end]
        set count($class) 0
        set failing($class) 0
        set total($class) 0.0
    }
    incr count($class)
    if {$slack < 0} {
        incr failing($class)
        set total($class) [expr {$total($class) + $slack}]
    }
}

# Report each class, worst first.
foreach class $names {
    lassign $worst($class) slack start end
    puts [format "path classes: %-24s worst %7.1f ps  endpoints %6d  failing %6d  tns %9.1f ps  (%s to %s)" \
              $class $slack $count($class) $failing($class) $total($class) $start $end]
}
foreach class {"record port" "color port" "codebook stream" "residual stream" "AHB side" "crossings" "from SRAMs" \
               "to SRAMs" "decoder pointer loop" "decoder other control" "decoder data and stores" "basis evaluator" \
               "lanes" "codebook store" "sequencer" "color queue" "record queue" "residual buffer" \
               "registers, clk side"} {
    if {[lsearch -exact $names $class] < 0} { puts "path classes: $class has no endpoint below $bound ps" }
}
