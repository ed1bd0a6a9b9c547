# Bank clock gates by enable group, after the first global placement. Synthesis splits a group of registers with
# one load enable over gates of at most eight registers, by the gate cell's fanout limit, so that every gate
# became a sink of the upper tree. Here the gates of one group (same enable, test enable and clock) are joined:
# the group's registers are split by place, halving the longer side of their bounding box, until each part has
# at most bank_gate_bits registers and spans at most bank_gate_span um, and each part keeps one gate, whose
# output the tree builder buffers later. A part never has fewer registers than the four-bit minimum, since a
# split of more than bank_gate_bits registers leaves at least half of them on each side, and a split by span
# is made only where both sides keep that minimum. Groups that synthesis gated with fewer registers are listed. The gates that are left without registers are removed.
# Units named in bank_gate_unit_bits take their own register limit in place of bank_gate_bits.
# Writes the gate count and the fanout distribution to the log and to $results/bank_gates.rpt.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the net that an input reads, traced back through the buffers that placement put on it
proc net_name {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# the bank gates of synthesis, grouped by enable, test enable and clock
set groups [dict create]
set gates_before 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || ![string match clockgate* [$inst getName]]} {
        continue
    }
    incr gates_before
    set key [list [net_name [$inst findITerm GATE]] [net_name [$inst findITerm SCE]] [net_name [$inst findITerm CLK]]]
    if {[lsearch -exact $key ""] >= 0} {
        error "bank gate [$inst getName] has an unconnected input"
    }
    dict lappend groups $key $inst
}

# the register clock pins behind a gate, with their places
proc sinks_of {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            if {![[[$iterm getInst] getMaster] isSequential]} {
                error "bank gate [$gate getName] drives [[$iterm getInst] getName], which is no register"
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    return $sinks
}

# split a list of sinks by place until each part keeps to the limits
proc split_sinks {sinks bits} {
    set count [llength $sinks]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    set too_many [expr {$count > $bits}]
    set too_wide [expr {max($width, $height) > $::bank_gate_span && $count >= 2 * $::bank_gate_min_bits}]
    if {!$too_many && !$too_wide} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {$count / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $bits] [split_sinks [lrange $sorted $half end] $bits]]
}

set parts_all {}
set removed 0
set copies 0
set small_groups {}
foreach key [dict keys $groups] {
    set gates [dict get $groups $key]
    set sinks {}
    foreach gate $gates {
        set sinks [concat $sinks [sinks_of $gate]]
    }
    # the register limit of the group's unit, by the name of its first register
    set bits $bank_gate_bits
    if {[info exists bank_gate_unit_bits]} {
        set first [[[lindex $sinks 0 0] getInst] getName]
        dict for {unit unit_bits} $bank_gate_unit_bits {
            if {[string match $unit* $first]} {
                set bits $unit_bits
            }
        }
    }
    set parts [split_sinks $sinks $bits]
    # a group split by span into more parts than synthesis gave it gates gets copies of its first gate
    set copy 0
    while {[llength $gates] < [llength $parts]} {
        set first [lindex $gates 0]
        set name [$first getName]_part[incr copy]
        set gate [odb::dbInst_create $block [$first getMaster] $name]
        foreach pin {GATE SCE CLK} {
            [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        [$gate findITerm GCLK] connect $net
        $gate setLocation {*}[$first getLocation]
        $gate setPlacementStatus PLACED
        lappend gates $gate
        incr copies
    }
    foreach part $parts gate [lrange $gates 0 [expr {[llength $parts] - 1}]] {
        set net [[$gate findITerm GCLK] getNet]
        foreach sink $part {
            set iterm [lindex $sink 0]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lappend parts_all [llength $part]
        if {[llength $part] < $bank_gate_min_bits && [llength $sinks] >= $bank_gate_min_bits} {
            error "a part of the group of [$gate getName] has [llength $part] registers, below the minimum of $bank_gate_min_bits"
        }
    }
    if {[llength $sinks] < $bank_gate_min_bits} {
        lappend small_groups "[[lindex $gates 0] getName] ([llength $sinks])"
    }
    foreach gate [lrange $gates [llength $parts] end] {
        set net [[$gate findITerm GCLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                error "gate [$gate getName] still drives [[$iterm getInst] getName]"
            }
        }
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        incr removed
    }
}

set histogram [dict create]
foreach size $parts_all {
    dict incr histogram $size
}
set lines {}
lappend lines "bank clock gates: [dict size $groups] enable groups, $gates_before gates from synthesis, [llength $parts_all] kept, $removed removed, $copies copied"
lappend lines "registers behind them: [tcl::mathop::+ {*}$parts_all], [tcl::mathfunc::min {*}$parts_all] to [tcl::mathfunc::max {*}$parts_all] a gate"
lappend lines "groups that synthesis gated below the minimum of $bank_gate_min_bits registers: [llength $small_groups] [join $small_groups {, }]"
lappend lines "registers a gate: gates"
foreach size [lsort -integer [dict keys $histogram]] {
    lappend lines [format "  %3d: %d" $size [dict get $histogram $size]]
}
set handle [open $results/bank_gates.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
