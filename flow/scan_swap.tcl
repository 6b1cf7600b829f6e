# Scan flip-flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flip-flop for its scan twin in the first threshold voltage, but for the reset synchronizer,
# which test_mode bypasses.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    set name [$inst getName]
    if {[string match $::env(SCAN_EXCLUDE) $name]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_\w+$} $master -> size]} {
        utl::error FLW 931 "flip-flop $name ($master) has no scan twin"
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
    if {$twin eq "NULL"} { utl::error FLW 932 "no scan twin of $master for $name" }

    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 933 "scan swap: $swapped flip-flops swapped, $kept kept"
if {$kept != 2} { utl::error FLW 934 "expected the two reset synchronizer stages outside scan, found $kept" }

# Read the constraints again, because the swapped flip-flops' pins carry none of the settings made on the old ones.
read_sdc $::env(LAYOUT_SDC)
