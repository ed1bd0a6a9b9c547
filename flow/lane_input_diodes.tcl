# the lane: an antenna diode on each input net, beside its pin inside the lane, before global routing
#
# The chip's wires into a lane reach its input pins on Metal3 and Metal4, and the chip's router sees no gate
# behind them but the area that the lane's abstract gives. A diode inside the lane on each input net takes the
# charge of whatever the chip draws there, and the abstract then gives each input its diffusion area, so that
# the chip's antenna repair judges those nets as the layout stands and mends only those that break the rule.
# The clock input is left alone: the chip's tree reaches it, and a diode there would only add load.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "input diodes: no master sg13g2_antennanp"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    # the pin's middle, and a place just inside the core on the side that the pin lies on
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list [expr {$x - [$core xMin]}] west [expr {[$core xMax] - $x}] east \
        [expr {$y - [$core yMin]}] south [expr {[$core yMax] - $y}] north]
    set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $side {
        west {set x [$core xMin]; set y [expr {$y - $diode_height / 2}]}
        east {set x [expr {[$core xMax] - $diode_width}]; set y [expr {$y - $diode_height / 2}]}
        south {set y [$core yMin]; set x [expr {$x - $diode_width / 2}]}
        north {set y [expr {[$core yMax] - $diode_height}]; set x [expr {$x - $diode_width / 2}]}
    }
    regsub -all {[^A-Za-z0-9_]+} "input_diode_[$bterm getName]" _ name
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation [expr {max([$core xMin], $x)}] [expr {max([$core yMin], $y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
if {$diodes == 0} {
    error "input diodes: no input found"
}
puts "input diodes: $diodes diodes beside the lane's inputs"
global_connect
detailed_placement
check_placement
