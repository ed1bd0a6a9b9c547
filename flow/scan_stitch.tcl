# scan chains by location: each chain starts with its heads and ends with its tails (both set by the level), and
# between them takes registers in a serpentine over bands of two rows until its share is full; a hardened block
# counts with the length of its own chain
set block [ord::get_db_block]
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set headed {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach inst [concat [lindex $scan_heads $chain] [lindex $scan_tails $chain]] {
        dict set headed [$inst getName] 1
    }
}

# a level may rank its registers by clock domain, so that chains cross between domains as seldom as possible
set cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $headed [$inst getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        set rank [expr {[info procs scan_rank] eq "" ? 0 : [scan_rank $inst]}]
        lappend cells [list $rank $row $key $inst]
    }
}
set cells [lmap cell [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $cells]]] { lindex $cell 3 }]

proc scan_weight {inst} {
    expr {[[$inst getMaster] isBlock] ? $::segment_length : 1}
}
set total [llength $cells]
foreach inst [dict keys $headed] {
    incr total [scan_weight [$block findInst $inst]]
}
set share [expr {double($total) / $scan_chains}]

set chain_ends {}
set filled 0
set next 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $scan_heads $chain]
    foreach inst [concat $members [lindex $scan_tails $chain]] {
        incr filled [scan_weight $inst]
    }
    while {$next < [llength $cells] && ($filled < ($chain + 1) * $share || $chain == $scan_chains - 1)} {
        lappend members [lindex $cells $next]
        incr filled
        incr next
    }

    # the crossing check fails a chain that ends on a synchroniser's first stage
    if {[llength $members] > 1 && [string match *sync_q1* [[lindex $members end] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set members [concat $members [lindex $scan_tails $chain]]

    set link [lindex $scan_starts $chain]
    foreach inst $members {
        if {[[$inst getMaster] isBlock]} {
            set input [$inst findITerm scan_in]
            set output [$inst findITerm scan_out]
        } else {
            set input [$inst findITerm SCD]
            set output [$inst findITerm Q]
        }
        $input disconnect
        $input connect $link
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_[$inst getName]"]
            $output connect $link
        }
    }
    lappend chain_ends $link
    puts "scan chain $chain: [llength $members] cells from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
