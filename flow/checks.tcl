# stage checks: every endpoint timed, every constraint matched, macros legal, supplies joined
set block [ord::get_db_block]
set failures {}

# a clock's own source port, such as a forwarded clock, is no endpoint of its own
set sources {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        lappend sources [get_full_name $pin]
    }
}
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set finding ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb what]} {
        set finding $what
    } elseif {$finding ne "" && [regexp {^  (\S.*)$} $line -> name] && $name ni $sources} {
        puts "open: $finding: $name"
        lappend failures "$finding: $name"
    }
}

foreach query $::unmatched {
    puts "unmatched: $query"
    lappend failures "constraint matches nothing: $query"
}

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement is not legal: $message"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lsort -unique $failures] {
        puts "FAIL: $failure"
    }
    error "[llength [lsort -unique $failures]] stage checks failed"
}
puts "stage checks passed"
