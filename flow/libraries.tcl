# views of the kit as the sign-off reads them: the flow platform's LEF and cell Liberty, and the kit's own
# Liberty of pads and SRAMs, whose platform copies lack the pads' dont_use and give the SRAM outputs no load
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![info exists corner]} {
    set corner slow_1p08V_125C
}

# pad and SRAM names of the three corners
set io_corner [dict get {
    slow_1p08V_125C slow_1p08V_3p0V_125C
    typ_1p20V_25C typ_1p2V_3p3V_25C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C
} $corner]
set sram_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib

if {$level eq "chip"} {
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    read_lef $lane_views/corr_lane.lef
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
    read_liberty $lane_views/corr_lane_$corner.lib
}
