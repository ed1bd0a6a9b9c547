# gatesyn tools/synth.tcl TOP FILELIST SDC NETLIST [NAME=VALUE ..]
# the words after the netlist are parameters of the top; SYNTH_LIBS, SYNTH_LEF,
# SYNTH_BLACKBOXES, SYNTH_THREADS and SYNTH_CLOCK_GATE with SYNTH_CLOCK_GATE_BITS come from make
lassign $argv top filelist sdc netlist
set parameters [lrange $argv 4 end]

set_thread_count $::env(SYNTH_THREADS)

# libraries, the slow corner first for its units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEF)

set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# sources from the file list, one path a line
set sources {}
set handle [open $filelist]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $handle

set options [list -top $top]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}

# registers as written, so that scan swap and equivalence find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# bank clock gates on register groups with a common load enable, where make names the gate cell
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

synthesize
report_results
report_cell_usage
write_netlist $netlist
