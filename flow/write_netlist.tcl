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

# bond pads, pad fillers and corners have no logic view
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getType] in {COVER COVER_BUMP PAD_SPACER CORE_SPACER}} {
        odb::dbInst_destroy $instance
    }
}

write_verilog $::env(NETLIST)
