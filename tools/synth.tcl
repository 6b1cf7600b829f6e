# Honshu-SHD synthesis

# Settings come from the make include as environment variables.
foreach name {TOP RTL_FILES INCLUDE_DIRS LIB_FILES MACRO_LIB_FILES SDC DONT_USE THREADS PARAMETERS OUT_DIR} {
    if {![info exists ::env(SYNTH_$name)]} { error "synthesis: SYNTH_$name is not set" }
}
set out $::env(SYNTH_OUT_DIR)
file mkdir $out

# libraries, macros last
foreach lib [concat $::env(SYNTH_LIB_FILES) $::env(SYNTH_MACRO_LIB_FILES)] { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# sources
set options {}
foreach assignment $::env(SYNTH_PARAMETERS) { lappend options -parameter $assignment }
foreach folder $::env(SYNTH_INCLUDE_DIRS) { lappend options -include $folder }
# Give values the RTL leaves open as soon as it is read, so that the word-level reference below agrees with the netlist.
read_rtl -top $::env(SYNTH_TOP) -undefined fixed {*}$options {*}$::env(SYNTH_RTL_FILES)

# Keep every register of the RTL, so that the register check at sign-off can pair them, and keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates even where an enable is constant.
set gates [get_cells -hierarchical * -filter "ref_name == ICGx2_ASAP7_75t_R"]
if {![llength $gates]} { error "synthesis: no instantiated clock gate found" }
set_dont_touch $gates
puts "synthesis: [llength $gates] instantiated clock gates kept"

# Keep the reset synchronizer's bypass cells, so that test_mode = 0 cuts rst_n off from the core reset.
set bypass [get_cells -hierarchical *u_bypass_*]
if {[llength $bypass] != 3} { error "synthesis: [llength $bypass] reset bypass cells found, 3 expected" }
set_dont_touch $bypass
puts "synthesis: [llength $bypass] reset bypass cells kept"

# Keep the revision's tie cells and the nets that they drive, so that a later revision changes metal alone.
set ties [get_cells -hierarchical *u_revision* -filter "ref_name =~ TIE*"]
if {[llength $ties] != 8} { error "synthesis: [llength $ties] revision tie cells found, 8 expected" }
set_dont_touch $ties
set tie_nets [get_nets -of_objects [get_pins -of_objects $ties]]
if {[llength $tie_nets] != 8} { error "synthesis: [llength $tie_nets] revision nets found, 8 expected" }
set_dont_touch $tie_nets
puts "synthesis: [llength $ties] revision tie cells and their nets kept"

# The stages guide equivalence, and the word-level design as read, with the netlist's flip-flop names, is its reference.
synthesize -stages $out/stages -words $out/words.v

# results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
