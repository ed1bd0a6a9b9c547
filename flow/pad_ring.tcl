# pad ring: pads in the order of the settings, corners, fillers, bond pads outside the pads
# the pads' supply pins join the chip's nets first, so that the ring by abutment carries those nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_fake_io_site -name pad_site -width 1 -height 180
make_fake_io_site -name pad_corner_site -width 180 -height 180
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $pad_ring_offset
foreach side {north east south west} {
    set row IO_[string toupper $side]
    place_pads -row $row [lmap name $pad_order($side) { string cat u_pad_ $name }]
}
place_corners sg13g2_Corner

# the pads are spread over each edge and fillers close the gaps, so that no two pads abut: some supply pads
# break the kit's rules where they touch another pad
foreach side {north east south west} {
    place_io_fill -row IO_[string toupper $side] sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond $bond_pad u_pad_* -offset {5.0 -70.0}
place_io_terminals u_pad_*/pad
remove_io_rows
