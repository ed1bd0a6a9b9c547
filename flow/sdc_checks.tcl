# queries that find nothing are counted, so that a constraint on a lost name stops the flow
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::sdc_checks_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::sdc_checks_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
