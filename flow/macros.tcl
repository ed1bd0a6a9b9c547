# SRAMs and lanes by master and instance path, placed as the floorplan table says
set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $unit}]
set core_bottom [expr {double([$core yMin]) / $unit}]
set core_right [expr {double([$core xMax]) / $unit}]
set core_top [expr {double([$core yMax]) / $unit}]
set row_height 3.78
set site_width 0.48

# snap to sites in x and to rows in y, towards the core's inside
proc snap {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [format %.3f [expr {$origin + $steps * $step}]]
}

foreach {path orientation place} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [regexp "(^|\[./\])$path\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "SRAM $path: [llength $found] instances found"
    }
    set inst [lindex $found 0]
    set width [expr {double([[$inst getMaster] getWidth]) / $unit}]
    set height [expr {double([[$inst getMaster] getHeight]) / $unit}]

    switch -glob $place {
        south-west {
            set x $core_left
            set y $core_bottom
        }
        south-east {
            set x [snap [expr {$core_right - $width}] $core_left $site_width down]
            set y $core_bottom
        }
        north-west {
            set x $core_left
            set y [format %.3f [expr {$core_top - $height}]]
        }
        north-east {
            set x [snap [expr {$core_right - $width}] $core_left $site_width down]
            set y [format %.3f [expr {$core_top - $height}]]
        }
        above-* {
            lassign $placed([string range $place 6 end]) x below_y below_top
            set y [snap [expr {$below_top + $hist_channel}] $core_bottom $row_height up]
        }
        below-* {
            lassign $placed([string range $place 6 end]) x above_y
            set y [snap [expr {$above_y - $tracker_channel - $height}] $core_bottom $row_height down]
        }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set placed($path) [list $x $y [expr {$y + $height}]]
    puts "macro $path: [$inst getName] $orientation at $x $y"
}

# lanes: lower row R0 west to east, upper row R180 east to west, so the chain turns at the east end
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_lane" && [regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        lappend lanes [list $index $inst]
    }
}
set lanes [lsort -integer -index 0 $lanes]
set row_count [expr {[llength $lanes] / 2}]
set lane_width [expr {double([[[lindex $lanes 0 1] getMaster] getWidth]) / $unit}]
set lane_height [expr {double([[[lindex $lanes 0 1] getMaster] getHeight]) / $unit}]
set lower_y [snap [expr {[lindex $placed(u_hist1) 2] + $lane_above_history}] $core_bottom $row_height up]
set upper_y [snap [expr {$lower_y + $lane_height + $detector_channel}] $core_bottom $row_height up]
foreach lane $lanes {
    lassign $lane index inst
    if {$index < $row_count} {
        set column $index
        set y $lower_y
        set orientation R0
    } else {
        set column [expr {2 * $row_count - 1 - $index}]
        set y $upper_y
        set orientation R180
    }
    set x [snap [expr {$core_left + $lane_west + $column * ($lane_width + $lane_gap)}] $core_left $site_width up]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts "lane $index: [$inst getName] $orientation at $x $y"
}

# keep-out around every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set left [expr {max($core_left, double([$box xMin]) / $unit - $macro_halo)}]
        set bottom [expr {max($core_bottom, double([$box yMin]) / $unit - $macro_halo)}]
        set right [expr {min($core_right, double([$box xMax]) / $unit + $macro_halo)}]
        set top [expr {min($core_top, double([$box yMax]) / $unit + $macro_halo)}]
        create_blockage -region [list $left $bottom $right $top]
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
