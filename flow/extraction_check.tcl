# slack of every setup end at the slow corner and every hold end at the fast one, on the router's extraction of
# a routed level: EXTRACTION=nominal (the kit's rules at both corners) or spread (flow/rc.tcl, as the ECO reads);
# or, on the database after global route, EXTRACTION=global_route (the estimate that repair there reads)
source flow/$::env(LEVEL)_settings.tcl
source flow/$::env(LEVEL)_backend.tcl
source flow/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc [set sdc_$::env(MODE)]
set_propagated_clock [all_clocks]
set out $::env(OUT)

if {$::env(EXTRACTION) eq "global_route"} {
    # the estimate that repair at global route reads: the global routes again, on the platform's wire values
    # alone, as that stage sets them
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
} else {
    source flow/rc.tcl
    if {$::env(EXTRACTION) eq "nominal"} {
        foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
            dict set corner_rules $corner $rules_nominal
        }
    }
    foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
        extract_for_spef [dict get $corner_rules $corner]
        write_spef $out.$corner.spef
    }
    foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
        read_spef -corner $corner $out.$corner.spef
        file delete $out.$corner.spef
    }
}

set handle [open $out w]
foreach {side corner} {max slow_1p08V_125C min fast_1p32V_m40C} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -corner $corner] {
        puts $handle "$side\t[get_full_name [get_property $end endpoint]]\t[get_property $end slack]"
    }
}
close $handle

# with LOADS set, the capacitance of every net and the slew at its driver, at the slow corner
if {[info exists ::env(LOADS)]} {
    set handle [open $::env(LOADS) w]
    foreach net [get_nets *] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            continue
        }
        puts $handle "[get_full_name $net]\t[get_property $net capacitance]\t[get_property $drivers slew_max]"
    }
    close $handle
}

