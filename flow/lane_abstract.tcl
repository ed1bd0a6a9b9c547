# The routed lane's own wire into each pin overlaps the pin and stands in the abstract as an obstruction, which
# the chip's router then keeps its spacing from, on the pin itself. The obstructions are cut back from every
# pin by the layer's spacing: what lies there is the pin's own net, as the lane's clean route shows.
# Metal1 to Metal4 are blocked whole: sign-off checks the chip against the abstract's shapes, and the wires'
# own outlines, cut back from the pins, left slivers under the minimum width and area on those layers.
write_abstract_lef -bloat_factor 1 $results/views/corr_lane.raw.lef
set blocked_layers {Metal1 Metal2 Metal3 Metal4}

proc subtract {box cut} {
    lassign $box x1 y1 x2 y2
    lassign $cut cx1 cy1 cx2 cy2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        return [list $box]
    }
    set pieces {}
    if {$cy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
    if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
    set top [expr {max($y1, $cy1)}]
    set bottom [expr {min($y2, $cy2)}]
    if {$cx1 > $x1} { lappend pieces [list $x1 $top $cx1 $bottom] }
    if {$cx2 < $x2} { lappend pieces [list $cx2 $top $x2 $bottom] }
    return $pieces
}

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set handle [open $results/views/corr_lane.raw.lef]
set lines [split [read $handle] "\n"]
close $handle

set clearances {}
set overhangs {}
set section ""
foreach line $lines {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        set outline [list 0.0 0.0 $width $height]
    }
    if {[regexp {^\s*PIN } $line]} {
        set section pin
    } elseif {[regexp {^\s*OBS} $line]} {
        set section obs
    }
    if {$section eq "pin" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
        set spacing [expr {[[$tech findLayer $layer] getSpacing] / double($dbu)}]
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2]} {
        dict lappend clearances $layer [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    } elseif {$section eq "obs" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
    } elseif {$section eq "obs" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2]} {
        # the parts of the lane's own shapes outside its outline: rails and the grid's via pads on the edge
        # rows reach 0.22 um past it, and the chip's wires must keep their spacing to them too (run
        # chip_abstract_fill: a chip Metal1 wire 0.12 um below a lane's rail)
        if {$layer in $blocked_layers} {
            foreach piece [subtract [list $x1 $y1 $x2 $y2] $outline] {
                dict lappend overhangs $layer $piece
            }
        }
    }
}

set output {}
set section ""
set cut 0
foreach line $lines {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        set outline [list 0.0 0.0 $width $height]
    }
    if {[regexp {^\s*OBS} $line]} {
        set section obs
    }
    if {$section eq "obs" && [regexp {^(\s*)LAYER (\S+)} $line -> indent layer]} {
        lappend output $line
        if {$layer in $blocked_layers} {
            set boxes [list $outline]
            if {[dict exists $overhangs $layer]} {
                lappend boxes {*}[dict get $overhangs $layer]
            }
            if {[dict exists $clearances $layer]} {
                foreach clearance [dict get $clearances $layer] {
                    set boxes [concat {*}[lmap box $boxes { subtract $box $clearance }]]
                }
            }
            foreach box $boxes {
                lappend output "${indent}  RECT [join [lmap value $box { format %.3f $value }]] ;"
            }
        }
        continue
    }
    if {$section eq "obs" && $layer in $blocked_layers && [regexp {^\s*RECT} $line]} {
        continue
    }
    if {$section ne "obs" || ![regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> indent x1 y1 x2 y2]} {
        lappend output $line
        continue
    }
    set boxes [list [list $x1 $y1 $x2 $y2]]
    if {[dict exists $clearances $layer]} {
        foreach clearance [dict get $clearances $layer] {
            set boxes [concat {*}[lmap box $boxes { subtract $box $clearance }]]
        }
    }
    if {[llength $boxes] != 1 || [lindex $boxes 0] ne [list $x1 $y1 $x2 $y2]} {
        incr cut
    }
    foreach box $boxes {
        lappend output "${indent}RECT [join [lmap value $box { format %.3f $value }]] ;"
    }
}
set handle [open $results/views/corr_lane.lef w]
puts -nonewline $handle [join $output "\n"]
close $handle
file delete $results/views/corr_lane.raw.lef
puts "abstract: $cut obstructions cut back from the pins, [llength [concat {*}[dict values $overhangs]]] parts past the outline kept"
