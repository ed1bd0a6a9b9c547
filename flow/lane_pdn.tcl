source flow/lane_settings.tcl
source flow/libraries.tcl
read_db $results/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on Metal1, straps and pins on TopMetal1 for the chip to reach from TopMetal2
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -pitch 52.8 -offset 13.2
add_pdn_connect -grid lane -layers [list Metal1 $supply_pin_layer]
pdngen

# the rails end on the die edge, where the grid makes Metal1 pins too; the chip joins the lane on TopMetal1 alone
foreach net {VDD VSS} {
    foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                odb::dbBox_destroy $box
            }
        }
    }
}

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
