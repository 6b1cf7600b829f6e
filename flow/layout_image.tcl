# Layout picture

# Read the stage's DEF with the platform's views.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(IMAGE_DEF)

# Hide the power grid and signal wires, so that cells and macros show. Give the die as the area, because the
# offscreen window has no size of its own and the picture is otherwise empty.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
# A routed stage (IMAGE_ROUTED=1) shows its clock wires in place of the density map.
set routed [expr {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)}]
save_image -width 900 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option [list Nets/Clock $routed] \
    -display_option [list "Heat Maps/Placement Density" [expr {!$routed}]] \
    $::env(IMAGE_FILE)
