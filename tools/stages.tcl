# gatesyn tools/stages.tcl TOP FILELIST SDC NETLIST [NAME=VALUE ..], with EQUIV_STAGES in the environment
# runs synth.tcl as it stands and writes the inner stages that guide eqcheck, which do not change the netlist
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::env(EQUIV_STAGES) {*}$args
}
source tools/synth.tcl
