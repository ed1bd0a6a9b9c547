# Wires held through a reroute. The router rips up and moves neighbouring wires, the clock trunks among them,
# when it routes changed nets, so the clock nets that a round did not change are held: each such net's routed
# wire is taken off the net and kept aside, its shapes stand on the net as special wires (which the routers
# leave as they are and route around), and the net is marked special. After the reroute the special wires go
# and the kept wire is put back on its net unchanged.

# holds the routed wire of each given net; returns the count
proc hold_wires {nets} {
    set ::held_wires {}
    set shape [odb::new_dbShape]
    set walker [odb::new_dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                lassign [$shape getViaXY] x y
                if {$via ne "NULL"} {
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getVia] $x $y NONE
                }
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_detach $wire
        $net setSpecial
        lappend ::held_wires [list $net $wire]
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $walker
    return [llength $::held_wires]
}

# puts each held wire back on its net
proc release_wires {} {
    foreach entry $::held_wires {
        lassign $entry net wire
        odb::dbNet_destroySWires $net
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbWire_attach $wire $net
    }
    set count [llength $::held_wires]
    set ::held_wires {}
    return $count
}
