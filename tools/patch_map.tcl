# gatesyn tools/patch_map.tcl TERMS NETLIST
# an ECO's new terms mapped onto the kinds of gate that the spare groups hold, every other cell barred;
# the slow corner's library comes from make as PATCH_LIB
lassign $argv terms netlist

read_liberty $::env(PATCH_LIB)
set_dont_use [get_lib_cells *]
unset_dont_use {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_1}

read_rtl $terms
synthesize -goal area
report_cell_usage
write_netlist $netlist
