# release 1.2's functional ECO on the routed chip (flow/eco_patch.tcl)

# The copied cones are repaired on estimated wires before routing, with every base cell held. On the first
# builds of release 1.2 the SPI read path from the tracker's SRAM read 0.8 ns better on estimated wires than
# once routed: aims of 0.4 and 0.8 ns left it 0.159 and 0.245 ns short, which the routed repair, resizing
# only, did not mend. The aim is 1.5 ns.
set eco_patch_setup_margin 1.5
set eco_patch_load_margin 20

# the cells' fanout limit, which new loads on base nets keep to
set eco_fanout_limit 8

# A new cell is placed at the mean of the pins it connects, those it drives weighing twelve times those that
# drive it, so that a copied multiplexer tree gathers by the register it feeds and its long inputs are buffered
# once. With equal weights the SPI read path from the tracker's SRAM took three inverter pairs between the
# tree's gates and missed by 0.26 ns once routed, and with a weight of four by 0.085 ns.
set eco_load_weight 12.0
