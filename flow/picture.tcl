# a picture of a stage's DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {$::env(LEVEL) eq "chip"} {
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    read_lef $::env(LANE_VIEWS)/corr_lane.lef
}
read_def $::env(DEF)
# no instance names: the chip's labels name the blocks, and the viewer's own are cut short
set names_off {Misc/Instances/Names false}
if {[info exists ::env(AREA)]} {
    save_image -area $::env(AREA) -width $::env(WIDTH) -display_option $names_off $::env(PNG)
} else {
    # the die alone, so that the labels' script can lay its frames pixel for pixel over it
    set die [[ord::get_db_block] getDieArea]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    save_image -area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($v) / $unit} }] -width $::env(WIDTH) -display_option $names_off $::env(PNG)
}
