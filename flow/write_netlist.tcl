read_db $::env(DB)
set block [ord::get_db_block]

# scan connections that the RTL lacks are taken out of the written netlist; the database on disk stays
if {[info exists ::env(DROP_PORTS)]} {
    foreach name $::env(DROP_PORTS) {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "no port $name"
        }
        odb::dbBTerm_destroy $port
    }
}

# each MASTER/PIN is left open on every instance of the master
if {[info exists ::env(OPEN_PINS)]} {
    foreach entry $::env(OPEN_PINS) {
        lassign [split $entry /] master_name pin_name
        set opened 0
        foreach instance [$block getInsts] {
            if {[[$instance getMaster] getName] ne $master_name} {
                continue
            }
            set pin [$instance findITerm $pin_name]
            if {$pin eq "NULL"} {
                error "$master_name has no pin $pin_name"
            }
            $pin disconnect
            incr opened
        }
        if {$opened == 0} {
            error "no instance of $master_name"
        }
    }
}

# spare flops, which synthesis never made, are left out of a netlist for the equivalence check; the scan input
# that a spare flop fed takes its group's tie-low instead
if {[info exists ::env(DROP_SPARES)]} {
    set dropped 0
    foreach instance [$block getInsts] {
        set name [$instance getName]
        if {![string match "$::env(DROP_SPARES)*_flop" $name]} {
            continue
        }
        set low [[$instance findITerm D] getNet]
        set link [[$instance findITerm Q] getNet]
        if {$link ne "NULL"} {
            foreach reader [$link getITerms] {
                if {[$reader isInputSignal]} {
                    $reader disconnect
                    $reader connect $low
                }
            }
        }
        odb::dbInst_destroy $instance
        incr dropped
    }
    puts "netlist: $dropped spare flops left out"
}

# bond pads, pad fillers and corners have no logic view
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getType] in {COVER COVER_BUMP PAD_SPACER CORE_SPACER}} {
        odb::dbInst_destroy $instance
    }
}

write_verilog $::env(NETLIST)
