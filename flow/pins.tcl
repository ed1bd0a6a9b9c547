# pins of a hardened block by edge, each bus in bit order, centred on its edge
set block [ord::get_db_block]
set track(west) 0.42
set track(east) 0.42
set track(north) 0.48
set track(south) 0.48

foreach side {west east north south} {
    set names {}
    foreach bus $pin_buses($side) {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $bus} {
                lappend bits [list 0 $name]
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $bus} {
                lappend bits [list $index $name]
            }
        }
        if {![llength $bits]} {
            error "no port $bus for the $side edge"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }

    if {$side in {west east}} {
        set length $die_height
    } else {
        set length $die_width
    }
    set span [expr {([llength $names] - 1) * $pin_pitch($side)}]
    set start [expr {round(($length - $span) / 2.0 / $track($side)) * $track($side)}]

    set position $start
    foreach name $names {
        switch $side {
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $pin_layer($side) -location $location -force_to_die_boundary
        set position [expr {$position + $pin_pitch($side)}]
    }
}
