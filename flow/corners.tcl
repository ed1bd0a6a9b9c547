# slow and fast corners in one session, so that repairs see setup and hold where sign-off reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set repair_corners {slow_1p08V_125C fast_1p32V_m40C}
# a session that reads sign-off's typical-corner clock slew loads that corner too (with_typical_corner)
set flow_corners $repair_corners
if {[info exists ::with_typical_corner] && $::with_typical_corner} {
    lappend flow_corners typ_1p20V_25C
}
define_corners {*}$flow_corners

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {$level eq "chip"} {
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    read_lef $lane_views/corr_lane.lef
}

foreach {name io_corner sram_corner} {
    slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
    typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
} {
    if {$name ni $flow_corners} {
        continue
    }
    read_liberty -corner $name $platform/lib/sg13g2_stdcell_$name.lib
    if {$level eq "chip"} {
        read_liberty -corner $name $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
        read_liberty -corner $name $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
        read_liberty -corner $name $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
        read_liberty -corner $name $lane_views/corr_lane_$name.lib
    }
}
