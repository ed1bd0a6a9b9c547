set scan_starts [list [[[ord::get_db_block] findBTerm scan_in] getNet]]
set scan_heads [list {}]
set scan_tails [list {}]
source flow/scan_stitch.tcl

# the chain ends on the lane's own scan_out port, in place of the tie cell that the netlist put there
set port [$block findBTerm scan_out]
set tied [$port getNet]
$port disconnect
$port connect [lindex $chain_ends 0]
foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
}
odb::dbNet_destroy $tied

set handle [open $results/scan_length.txt w]
puts $handle [llength $members]
close $handle
