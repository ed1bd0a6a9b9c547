# an antenna diode beside each input of every lane, before global routing
#
# The lane's abstract gives each input pin its gate area but no diffusion, and the router's antenna check
# judges the chip's wires into a lane by the abstract's own ratio, so it finds nothing to repair. Sign-off
# counts the chip's Metal3 and Metal4 into such a pin against the gate area alone, and two smp_in wires of
# run chip_own_fill broke the ratio of 200 there. A diode on each input net, beside the pin just outside the
# lane's keep-out, takes the charge on every layer that the net's wires reach. The clock input is left alone,
# so that the tree's leaves keep their balance.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "lane diodes: no master sg13g2_antennanp"
}
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set reach [expr {round(($macro_halo + 2.0) * $unit)}]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "corr_lane"} {
        continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        # the side of the lane that the pin lies on, and a place past the keep-out on that side
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list [expr {$x - [$outline xMin]}] west [expr {[$outline xMax] - $x}] east \
            [expr {$y - [$outline yMin]}] south [expr {[$outline yMax] - $y}] north]
        set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        switch $side {
            west {set x [expr {[$outline xMin] - $reach}]}
            east {set x [expr {[$outline xMax] + $reach}]}
            south {set y [expr {[$outline yMin] - $reach}]}
            north {set y [expr {[$outline yMax] + $reach}]}
        }
        regsub -all {[^A-Za-z0-9_]+} "lane_diode_[$inst getName]_[$mterm getName]" _ name
        set diode [odb::dbInst_create [ord::get_db_block] $diode_master $name]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
if {$diodes == 0} {
    error "lane diodes: no lane input found"
}
puts "lane diodes: $diodes diodes beside the lanes' inputs"
global_connect
detailed_placement
check_placement
