# chain i runs from the cnv_data[i] pad through a share of the core's registers and lane i to rpt_data[i]
set block [ord::get_db_block]
set db [ord::get_db]

set scan_starts {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_starts [[[$block findInst u_pad_cnv_data_$chain] findITerm p2c] getNet]
}

# clock domain of a register: its clock traced back through gates, buffers and inverters to a test multiplexer
set clock_muxes {}
foreach inst [$block getInsts] {
    if {[regexp {u_mux_(cnv|spi)[./]u_cell$} [$inst getName] -> domain]} {
        dict set clock_muxes [$inst getName] $domain
    }
}
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return core
        }
        if {[dict exists $::clock_muxes [$driver getName]]} {
            return [dict get $::clock_muxes [$driver getName]]
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return core
        }
    }
    return core
}

# converter registers first and SPI registers last, so that a chain crosses only between domains whose paths
# the constraints bound
proc scan_rank {inst} {
    dict get {cnv 0 core 1 spi 2} [clock_domain $inst]
}

# each chain starts on a converter-domain register near its pad, so that in functional mode the pad's
# path into the chain stays in the clk_cnv domain
set converter_registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [clock_domain $inst] eq "cnv"} {
        lappend converter_registers $inst
    }
}
set scan_heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [[[$block findInst u_pad_cnv_data_$chain] findITerm p2c] getAvgXY] found pad_x pad_y
    set nearest ""
    set best 1e18
    foreach inst $converter_registers {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    if {$nearest eq ""} {
        error "too few converter-domain registers to start $scan_chains chains"
    }
    set converter_registers [lsearch -all -inline -not -exact $converter_registers $nearest]
    lappend scan_heads [list $nearest]
}

# falling-edge registers follow the first head, where they take their data half a cycle after it changes
set falling {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
            lappend falling $inst
        }
    }
}
lset scan_heads 0 [concat [lindex $scan_heads 0] $falling]
puts "falling-edge scan flops: [llength $falling]"

# lanes close their chains, so that no pad input reaches a lane's scan input in functional mode
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "corr_lane" && [regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        lappend lanes [list $index $inst]
    }
}
set scan_tails [lrepeat $scan_chains {}]
foreach lane [lsort -integer -index 0 $lanes] {
    lassign $lane index inst
    set chain [expr {$index % $scan_chains}]
    lset scan_tails $chain [concat [lindex $scan_tails $chain] [list $inst]]
}

source flow/scan_stitch.tcl

# a multiplexer ahead of each rpt_data[i] pad puts the chain's end out while test_mode is high
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pad_input [[$block findInst u_pad_rpt_data_$chain] findITerm c2p]
    set functional [$pad_input getNet]
    set output [odb::dbNet_create $block scan_out_$chain]
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_2] scan_out_mux_$chain]
    $pad_input disconnect
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect [lindex $chain_ends $chain]
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $output
    $pad_input connect $output
}
global_connect
