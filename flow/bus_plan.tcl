# figures of the long buses in a routed level at one corner: stations, wires, repeaters and slack
set corner $::env(CORNER)
source flow/$::env(LEVEL)_settings.tcl
source flow/libraries.tcl
foreach input [list $::env(DEF) $::env(SPEF) $sdc_func] {
    if {![file readable $input]} {
        error "cannot read $input"
    }
}

read_def $::env(DEF)
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell kinds by master: register, logic, or a stop (macro, pad, cell without a view)
set kinds [dict create]
proc kind {inst} {
    set name [[$inst getMaster] getName]
    if {![dict exists $::kinds $name]} {
        set cell [get_lib_cells -quiet $name]
        if {![string match CORE* [[$inst getMaster] getType]] || $cell eq ""} {
            dict set ::kinds $name stop
        } elseif {[get_property $cell is_sequential]} {
            dict set ::kinds $name register
        } else {
            dict set ::kinds $name logic
        }
    }
    return [dict get $::kinds $name]
}

proc pin_key {pin} {
    if {[$pin getTypeName] eq "dbBTerm"} {
        return [$pin getName]
    }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc signal_pins {net direction} {
    set pins {}
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq $direction && [$pin getSigType] ni {POWER GROUND}} {
            lappend pins $pin
        }
    }
    # a port drives the net inside the block when it is an input
    set port_direction [dict get {INPUT OUTPUT OUTPUT INPUT} $direction]
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq $port_direction} {
            lappend pins $port
        }
    }
    return $pins
}

proc inst_nets {inst direction {only ""}} {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin getIoType] ne $direction || [$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} {
            continue
        }
        if {$only eq "" || [[$pin getMTerm] getName] eq $only} {
            lappend nets [$pin getNet]
        }
    }
    return $nets
}

# Levels count the registers passed. A net reached from the sources through logic alone is at level 0, and a
# register whose D input is reached at level n stands at level n + 1. Only D is followed, so the scan links
# between registers (SCD) are left out.
proc forward {sources sinks last_level} {
    set net_level [dict create]
    set register_level [dict create]
    set sink_level [dict create]
    set front {}
    foreach pin $sources {
        if {[$pin getNet] ne "NULL"} {
            lappend front [$pin getNet]
        }
    }
    for {set level 0} {$level <= $last_level && [llength $front]} {incr level} {
        set next {}
        for {set index 0} {$index < [llength $front]} {incr index} {
            set net [lindex $front $index]
            if {[dict exists $net_level [$net getName]]} {
                continue
            }
            dict set net_level [$net getName] $level
            foreach pin [signal_pins $net INPUT] {
                set key [pin_key $pin]
                if {[dict exists $sinks $key]} {
                    if {![dict exists $sink_level $key]} {
                        dict set sink_level $key $level
                    }
                    continue
                }
                if {[$pin getTypeName] eq "dbBTerm"} {
                    continue
                }
                set inst [$pin getInst]
                switch [kind $inst] {
                    logic {
                        lappend front {*}[inst_nets $inst OUTPUT]
                    }
                    register {
                        if {[[$pin getMTerm] getName] eq "D" && ![dict exists $register_level [$inst getName]]} {
                            dict set register_level [$inst getName] [expr {$level + 1}]
                            lappend next {*}[inst_nets $inst OUTPUT]
                        }
                    }
                }
            }
        }
        set front $next
        if {[dict size $sink_level]} {
            break
        }
    }
    return [list $net_level $register_level $sink_level]
}

proc backward {sinks sources last_level} {
    set net_level [dict create]
    set register_level [dict create]
    set front {}
    foreach pin $sinks {
        lappend front [$pin getNet]
    }
    for {set level 0} {$level <= $last_level && [llength $front]} {incr level} {
        set next {}
        for {set index 0} {$index < [llength $front]} {incr index} {
            set net [lindex $front $index]
            if {[dict exists $net_level [$net getName]]} {
                continue
            }
            dict set net_level [$net getName] $level
            foreach pin [signal_pins $net OUTPUT] {
                if {[dict exists $sources [pin_key $pin]] || [$pin getTypeName] eq "dbBTerm"} {
                    continue
                }
                set inst [$pin getInst]
                switch [kind $inst] {
                    logic {
                        lappend front {*}[inst_nets $inst INPUT]
                    }
                    register {
                        if {![dict exists $register_level [$inst getName]]} {
                            dict set register_level [$inst getName] [expr {$level + 1}]
                            lappend next {*}[inst_nets $inst INPUT D]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return [list $net_level $register_level]
}

proc key_dict {pins} {
    set keys [dict create]
    foreach pin $pins {
        dict set keys [pin_key $pin] $pin
    }
    return $keys
}

# names without bit indices: rot_word\[5\]$_DFF_P_ becomes rot_word, smp_in[5] becomes smp_in
proc group {name} {
    regsub {\$.*$} $name {} name
    while {[regsub {\\?\[[0-9]+\\?\]$} $name {} name]} {}
    return $name
}

proc group_counts {names} {
    set counts [dict create]
    foreach name $names {
        dict incr counts [join [lmap part [split $name /] { group $part }] /]
    }
    return $counts
}

# the module that holds a cell or pin, "port" for a port of the level and "top" for a cell at the top
proc unit {name} {
    if {[string first / $name] < 0 && [[ord::get_db_block] findBTerm $name] ne "NULL"} {
        return port
    }
    set inst [lindex [split $name /] 0]
    set dot [string last . $inst]
    if {$dot < 0} {
        return top
    }
    return [string range $inst 0 [expr {$dot - 1}]]
}

proc units {names} {
    join [lsort -unique [lmap name $names { unit $name }]] ,
}

proc register_pins {names pin} {
    lmap name $names { [[ord::get_db_block] findInst $name] findITerm $pin }
}

# Worst slack of the paths that start or end on the stations. Scan inputs (SCD, SCE) are left out as ends,
# because func mode holds scan_en at 0 and the scan links are timed in shift mode. Inside a lane the ports carry
# the chip's budgets, not real paths, so only paths between registers count there, and the chip times the edges.
proc worst {stations ends min_max} {
    set slacks {}
    set inputs [lmap name $stations { get_pins "$name/D" }]
    foreach key $ends {
        if {[string first / $key] >= 0} {
            lappend inputs [get_pins $key]
        }
    }
    if {$::level eq "lane" && [llength $inputs]} {
        foreach path [find_timing_paths -from [all_registers] -to $inputs -path_delay $min_max -sort_by_slack] {
            lappend slacks [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    } elseif {$::level ne "lane"} {
        foreach pin $inputs {
            set slack [get_property $pin slack_$min_max]
            if {$slack ne "" && $slack < 1e29} {
                lappend slacks [list $slack [get_full_name $pin]]
            }
        }
    }

    if {[llength $stations]} {
        set limit 1000
        set options [list -from [get_cells $stations] -path_delay $min_max -sort_by_slack \
            -group_path_count $limit -endpoint_path_count 1]
        if {$::level eq "lane"} {
            lappend options -to [all_registers]
        }
        set paths [find_timing_paths {*}$options]
        set found 0
        foreach path $paths {
            set end [get_full_name [get_property $path endpoint]]
            if {![regexp {/SC[DE]$} $end]} {
                lappend slacks [list [get_property $path slack] $end]
                set found 1
                break
            }
        }
        if {!$found && [llength $paths] >= $limit} {
            error "the worst $limit paths from [lindex $stations 0] and the other stations all end on scan inputs"
        }
    }
    if {![llength $slacks]} {
        return "none -"
    }
    lassign [lindex [lsort -real -index 0 $slacks] 0] slack where
    return "[format %.3f $slack] $where"
}

# One segment of a bus from its source pins to its sink pins. Sinks "first" end the segment on the first
# registers that the sources reach, and sources "last" start it on the registers that drive the sinks.
proc segment {bus part sources sinks} {
    set deepest 8
    if {$sinks eq "first"} {
        lassign [forward $sources {} 0] - reached -
        set sinks [register_pins [dict keys [dict filter $reached value 1]] D]
    }
    if {$sources eq "last"} {
        lassign [backward $sinks {} 0] - reached
        set sources [lmap name [dict keys [dict filter $reached value 1]] { [[ord::get_db_block] findInst $name] findITerm Q }]
    }
    if {![llength $sources] || ![llength $sinks]} {
        error "$bus $part: no sources or no sinks"
    }
    set source_keys [key_dict $sources]
    set sink_keys [key_dict $sinks]

    lassign [forward $sources $sink_keys $deepest] net_from register_from sink_level
    if {![dict size $sink_level]} {
        error "$bus $part: no sink is reached from the sources"
    }
    set levels [lsort -unique -integer [dict values $sink_level]]
    if {[llength $levels] != 1} {
        error "$bus $part: sinks reached at levels $levels"
    }
    set depth [lindex $levels 0]
    set reached [lmap key [dict keys $sink_level] { dict get $sink_keys $key }]
    lassign [backward $reached $source_keys $depth] net_to register_to

    # the shortest routes: a net or register lies on one when its levels from both ends add up to the depth
    set nets {}
    dict for {name level} $net_from {
        if {[dict exists $net_to $name] && $level + [dict get $net_to $name] == $depth} {
            lappend nets $name
        }
    }
    set on_route [dict create]
    foreach name $nets {
        dict set on_route $name 1
    }
    set used 0
    foreach pin $sources {
        incr used [dict exists $on_route [[$pin getNet] getName]]
    }
    set stations [dict create]
    dict for {name level} $register_from {
        if {[dict exists $register_to $name] && $level + [dict get $register_to $name] == $depth + 1} {
            dict lappend stations $level $name
        }
    }

    # registers at either end are stations of the bus too
    set end_registers {}
    set end_pins {}
    set latency $depth
    foreach keys [list $source_keys $sink_keys] {
        set pin [lindex [dict values $keys] 0]
        if {[$pin getTypeName] eq "dbITerm" && [kind [$pin getInst]] eq "register"} {
            incr latency
            lappend end_registers {*}[lsort -unique [lmap key [dict keys $keys] { file dirname $key }]]
        } else {
            lappend end_pins {*}[dict keys $keys]
        }
    }

    # units at the bounds of each hop: the sources, the stations of each level, the sinks reached
    set bounds [list [units [dict keys $source_keys]]]
    for {set level 1} {$level <= $depth} {incr level} {
        lappend bounds [units [dict get $stations $level]]
    }
    lappend bounds [units [dict keys $sink_level]]

    set wire [dict create]
    set repeaters [dict create]
    set logic [dict create]
    set hop_nets [dict create]
    set counted [dict create]
    foreach name $nets {
        set hop [dict get $net_from $name]
        dict incr hop_nets $hop
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            $shapes begin [$net getWire]
            set shape [odb::dbShape]
            while {[$shapes next $shape]} {
                if {![$shape isVia]} {
                    set long [expr {max([$shape getDX], [$shape getDY])}]
                    set short [expr {min([$shape getDX], [$shape getDY])}]
                    dict incr wire "$hop [[$shape getTechLayer] getName]" [expr {$long - $short}]
                }
            }
        }
        foreach pin [signal_pins $net OUTPUT] {
            if {[$pin getTypeName] ne "dbITerm" || [kind [$pin getInst]] ne "logic" || [dict exists $counted [$pin getInst]]} {
                continue
            }
            set inst [$pin getInst]
            dict set counted $inst 1
            set cell [get_cells [$inst getName]]
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                dict incr logic $hop
                continue
            }
            # synthesis names its cells _N_, so every other buffer or inverter was inserted by the flow
            if {[regexp {^_[0-9]+_$} [$inst getName]]} {
                continue
            }
            if {[string match *dly* [[$inst getMaster] getName]]} {
                dict incr repeaters "$hop delay"
            } elseif {[get_property $cell is_buffer]} {
                dict incr repeaters "$hop buffer"
            } else {
                dict incr repeaters "$hop inverter"
            }
        }
    }

    set open {}
    foreach key [dict keys $sink_keys] {
        if {![dict exists $sink_level $key]} {
            lappend open $key
        }
    }
    puts $::report "segment $bus $part sources [dict size $source_keys] used $used sinks [dict size $sink_keys] reached [llength $reached] depth $depth latency $latency"
    foreach {record names} [list first [dict keys $source_keys] last [dict keys $sink_level]] {
        dict for {name count} [group_counts $names] {
            puts $::report "$record $bus $part $name $count"
        }
    }
    foreach key $open {
        puts $::report "open $bus $part $key"
    }
    foreach level [lsort -integer [dict keys $stations]] {
        dict for {name count} [group_counts [dict get $stations $level]] {
            puts $::report "station $bus $part $level $name $count"
        }
    }
    for {set hop 0} {$hop <= $depth} {incr hop} {
        set cells [expr {[dict exists $logic $hop] ? [dict get $logic $hop] : 0}]
        set count [expr {[dict exists $hop_nets $hop] ? [dict get $hop_nets $hop] : 0}]
        puts $::report "hop $bus $part $hop [lindex $bounds $hop] [lindex $bounds $hop+1] nets $count logic $cells"
    }
    foreach key [lsort [dict keys $wire]] {
        puts $::report "wire $bus $part $key [format %.1f [expr {double([dict get $wire $key]) / $::dbu}]]"
    }
    foreach key [lsort [dict keys $repeaters]] {
        puts $::report "repeater $bus $part $key [dict get $repeaters $key]"
    }
    set station_names [concat {*}[dict values $stations] $end_registers]
    puts $::report "setup $bus $part [worst $station_names $end_pins max]"
    puts $::report "hold $bus $part [worst $station_names $end_pins min]"
}

proc iterms {inst pattern} {
    set pins {}
    foreach pin [$inst getITerms] {
        if {[string match $pattern [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc ports {pattern} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$port getName]]} {
            lappend found $port
        }
    }
    return $found
}

proc find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

set report [open $::env(REPORT).part w]
puts $report "design [$block getName] corner $corner def $::env(DEF) spef $::env(SPEF)"

if {$level eq "lane"} {
    segment sample lane [ports smp_in*] [ports smp_out*]
    segment template lane [ports tpl_in*] [ports tpl_out*]
    segment results lane last [ports res_out*]
} else {
    # lanes in chain order
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "corr_lane" && [regexp {g_lane\\\[([0-9]+)\\\]} [$inst getName] - index]} {
            lappend lanes [list $index $inst]
        }
    }
    set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
    if {![llength $lanes]} {
        error "no lanes in $::env(DEF)"
    }
    puts $report "lanes [llength $lanes]"

    set history [concat [iterms [find u_core.u_hist0.g_macro.u_macro] A_DOUT*] [iterms [find u_core.u_hist1.g_macro.u_macro] A_DOUT*]]
    segment sample head $history [iterms [lindex $lanes 0] smp_in*]
    segment template head [iterms [find u_core.u_tmpl.g_macro.u_macro] A_DOUT*] [iterms [lindex $lanes 0] tpl_in*]
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        set previous [lindex $lanes [expr {$index - 1}]]
        set lane [lindex $lanes $index]
        segment sample hop$index [iterms $previous smp_out*] [iterms $lane smp_in*]
        segment template hop$index [iterms $previous tpl_out*] [iterms $lane tpl_in*]
    }

    set results {}
    foreach lane $lanes {
        lappend results {*}[iterms $lane res_out*]
    }
    segment results head $results first

    set declaration {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_core\.u_detector\.det_(valid|flag|sweep|bin|code)} [$inst getName]] && [kind $inst] eq "register"} {
            lappend declaration [$inst findITerm Q]
        }
    }
    set pads {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_pad_rpt_(data_[0-9]+|valid)$} [$inst getName]]} {
            lappend pads [$inst findITerm c2p]
        }
    }
    segment detection head $declaration $pads
}
puts $report "end"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
