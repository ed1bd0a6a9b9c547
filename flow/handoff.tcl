# hand-off views of a routed level, one session a step: the chip's abstract and func constraints, its timing
# model at one corner from sign-off's parasitics of that corner, or either level's netlist with its supplies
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
} elseif {$::env(STEP) eq "netlist"} {
    write_verilog -include_pwr_gnd $out/${top}_lvs.v
} else {
    write_abstract_lef $out/$top.lef
    read_sdc $sdc_func
    write_sdc $out/${top}_func.sdc
}
