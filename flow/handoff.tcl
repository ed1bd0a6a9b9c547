# hand-off views of a routed level, one session a step: its parasitics, with the chip's abstract and func
# constraints, or the chip's timing model at one corner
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
    # The platform's rules hold one RC model, so every corner gets the same extraction.
    set corners $::env(CORNERS)
    set first $out/${top}_[lindex $corners 0].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $first
    foreach other [lrange $corners 1 end] {
        file copy -force $first $out/${top}_$other.spef
    }
    if {$level eq "chip"} {
        write_abstract_lef $out/$top.lef
        read_sdc $sdc_func
        write_sdc $out/${top}_func.sdc
    }
}
