# release 1.2's functional ECO on the routed chip (flow/eco_patch.tcl)

# The copied cones are repaired on estimated wires before routing, with every base cell held, aiming 0.8 ns
# above zero. An aim of 0.4 ns left the SPI read path from the tracker's SRAM 0.16 ns short once routed; one
# of 1.5 ns chased over a thousand base ends and strung inverter pairs between the new gates.
set eco_patch_setup_margin 0.8
set eco_patch_load_margin 20

# the cells' fanout limit, which new loads on base nets keep to
set eco_fanout_limit 8

# A new cell is placed at the mean of the pins it connects, those it drives weighing twelve times those that
# drive it, so that a copied multiplexer tree gathers by the register it feeds and its long inputs are buffered
# once. With equal weights the SPI read path from the tracker's SRAM took three inverter pairs between the
# tree's gates and missed by 0.26 ns once routed, and with a weight of four by 0.085 ns.
set eco_load_weight 12.0

# A new leaf buffer takes the new registers within 100 um of the first in its group. Without a reach, a group
# that took meas_assoc's one new register with seven of spi_regs's gave it a clock slew of 151 ps at the typical
# corner, against the limit of 150.
set eco_leaf_reach 100
