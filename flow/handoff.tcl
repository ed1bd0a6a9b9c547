# hand-off views of the routed chip, one session a step: its abstract and func constraints, or its timing model
# at one corner from sign-off's parasitics of that corner
set corner $::env(CORNER)
source flow/$::env(LEVEL)_settings.tcl
source flow/libraries.tcl
read_db $::env(DB)
set out $::env(OUT)

if {$::env(STEP) eq "model"} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $out/${top}_$corner.spef
    write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
} else {
    write_abstract_lef $out/$top.lef
    read_sdc $sdc_func
    write_sdc $out/${top}_func.sdc
}
