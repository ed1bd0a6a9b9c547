# Layers for the leaf nets of small clock drivers (tree attempt 2 of release 2.2): the clock nets driven by a
# cell of clock_leaf_drivers keep to clock_leaf_layers, where the wires' resistance is lower and detours
# fewer than on the lower layers, so that their routed delay stays near the estimate that the tree's
# balancing reads. The trunk's strong drivers hardly feel their wire and keep every layer.
source tools/layout.tcl
set leaf_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $clock_leaf_drivers $master] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend leaf_nets [$net getName]
        }
    }
}
keep_net_layers $clock_leaf_layers $leaf_nets
puts "clock leaf layers: [llength $leaf_nets] clock nets of small drivers on $clock_leaf_layers"
