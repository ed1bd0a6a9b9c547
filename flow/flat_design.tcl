# The chip's and the lanes' routed netlists with sign-off's parasitics at one corner, in one mode: the flat
# design that the flat timing and clock skew checks read. Expects corner, mode, chip_signoff, lane_signoff,
# lanes_expected, platform and kit.

# libraries
set io_corner [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib

# the lane's routed netlist stands in for its timing view
read_verilog $lane_signoff/layout/final.v
read_verilog $chip_signoff/layout/final.v
link_design merano_chip

set lanes [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == corr_lane"] {get_full_name $cell}]]
if {[llength $lanes] != $lanes_expected} {
    error "[llength $lanes] corr_lane instances in the chip netlist, LANES is $lanes_expected"
}

# constraints
read_sdc constraints/chip_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitics
proc escape {name} {
    string map {[ \\[ ] \\]} $name
}
read_spef $chip_signoff/parasitics/$corner.spef
foreach lane $lanes {
    read_spef -path [escape $lane] $lane_signoff/parasitics/$corner.spef
}

