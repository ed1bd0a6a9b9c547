# spare cell groups for metal-only changes, after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set tied_inputs {
    sg13g2_nand2_1 {A B}
    sg13g2_nor2_1 {A B}
    sg13g2_inv_1 {A}
    sg13g2_a21oi_1 {A1 A2 B1}
    sg13g2_o21ai_1 {A1 A2 B1}
    sg13g2_mux2_1 {A0 A1 S}
    sg13g2_xor2_1 {A B}
    sg13g2_buf_1 {A}
    sg13g2_dlygate4sd3_1 {A}
}

set clock_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set spare_scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# centre of a unit's placed cells
proc unit_centre {prefix} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$prefix*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no cells under $prefix"
    }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# the placed standard cell nearest a point, so that a group never lands on a macro or its keep-out
set placed_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        lappend placed_cells [$inst getLocation]
    }
}
proc nearest_free {x y} {
    set best {}
    set best_distance 1e18
    foreach location $::placed_cells {
        lassign $location cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $location
        }
    }
    return $best
}

# the points: a ring of groups around each busy unit, and a grid over the core
set points {}
set ring [expr {int($spare_ring * $dbu)}]
foreach prefix $spare_units {
    lassign [unit_centre $prefix] centre_x centre_y
    for {set index 0} {$index < $spare_groups_per_unit} {incr index} {
        set angle [expr {6.283185 * $index / $spare_groups_per_unit}]
        lappend points [nearest_free [expr {$centre_x + round($ring * cos($angle))}] [expr {$centre_y + round($ring * sin($angle))}]]
    }
}
set core [$block getCoreArea]
lassign $spare_grid columns rows
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {[$core xMin] + round(([$core xMax] - [$core xMin]) * ($column + 0.5) / $columns)}]
        set y [expr {[$core yMin] + round(([$core yMax] - [$core yMin]) * ($row + 0.5) / $rows)}]
        lappend points [nearest_free $x $y]
    }
}

# each group: gates with tied inputs under dont_touch, and a scan flop on the clock root with D tied, which
# the scan stitch takes into a chain; the tree builder hangs the flop on its nearest ungated leaf
set group 0
set created 0
foreach point $points {
    lassign $point x y
    set prefix spare_$group
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo]
    set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
    [$tie_low findITerm L_LO] connect $low
    [$tie_high findITerm L_HI] connect $high
    set members [list $tie_low $tie_high]

    set index 0
    foreach {master inputs} $tied_inputs {
        set copies [expr {$master in {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1} ? 2 : 1}]
        for {set copy 0} {$copy < $copies} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_[incr index]]
            foreach pin $inputs {
                [$inst findITerm $pin] connect $low
            }
            lappend members $inst
        }
    }

    set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] ${prefix}_flop]
    [$flop findITerm D] connect $low
    [$flop findITerm RESET_B] connect $high
    [$flop findITerm SCE] connect $spare_scan_enable
    [$flop findITerm CLK] connect $clock_net
    lappend members $flop

    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$inst ne $flop} {
            $inst setDoNotTouch 1
        }
    }
    incr created [llength $members]
    incr group
}
puts "spares: $group groups, $created cells"
