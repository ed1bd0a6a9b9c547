# The layout tool's own commands and options, behind procedures of the project's. The scripts in flow/ keep to
# OpenROAD's commands and call these where they need more; flow/rc.tcl sources this file.

# the clock trees, leaf clusters of CLUSTER sinks at most, skew bounded by MAX_SKEW (ns), with OPTIONS of
# OpenROAD's clock_tree_synthesis added
proc build_clock_tree {cluster max_skew options} {
    clock_tree_synthesis -sink_clustering_size $cluster -max_skew $max_skew {*}$options
}

# extraction for the timer alone, without a list of couplings; RULES empty takes the default rules
proc extract_for_timer {{rules ""}} {
    if {$rules eq ""} {
        extract_parasitics -for_timing
    } else {
        extract_parasitics -for_timing -ext_model_file $rules
    }
}

# extraction for write_spef, kept where the wires still have connection faults (a routed database mid-ECO)
proc extract_for_spef {rules} {
    extract_parasitics -allow_connection_faults -ext_model_file $rules
}

# the rules that later extractions take by default
proc default_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# the count of open or shorted connections in the routed wires
proc wiring_faults {} {
    return [check_wiring]
}

# the router's last clean-up of the routed wires; returns the markers that are left
proc finish_routing {} {
    return [finish_route]
}

# Repair on the routed database, each round extracted again with RULES. OPTIONS holds the project's words:
# no_design_repair (no slew, load or fanout repair), sizes_only (setup repair resizes and swaps pins, and
# inserts no buffer) and any_gain (a round is kept for any gain in slack, not only at the worst end).
proc routed_repair_args {options} {
    set args {}
    foreach option $options {
        switch $option {
            no_design_repair {lappend args -skip_design}
            sizes_only {lappend args -repair_args {-skip_buffering}}
            any_gain {lappend args -all_gains}
            default {error "routed repair: unknown option $option"}
        }
    }
    return $args
}

proc routed_hold_repair {margin rules options} {
    repair_routed_timing -hold_margin $margin -extract_args [list -for_timing -ext_model_file $rules] \
        {*}[routed_repair_args $options]
}

proc routed_setup_repair {margin rules options} {
    repair_routed_timing -skip_hold -setup_margin $margin -extract_args [list -for_timing -ext_model_file $rules] \
        {*}[routed_repair_args $options]
}

# setup repair goes on past an end that it cannot reach, to every end within reach
proc repair_reachable_ends {} {
    set_opt_config -close_reachable 1
}

# routing layers (a range such as Metal3-Metal5) that the given nets keep to, as far as the routers can
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers [get_nets $nets]
}
