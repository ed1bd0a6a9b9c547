# commands of synthesis, layout, simulation and equivalence

THREADS ?= 4

# $(SYNTHESIZE) TOP FILELIST SDC NETLIST [NAME=VALUE ..], with SYNTH_LIBS, SYNTH_LEF and SYNTH_BLACKBOXES in the environment
SYNTHESIZE = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# $(LAYOUT) SCRIPT, run from the project's root
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# $(SIMULATE) -f FILES.f --top TOP --seed N
SIMULATE = poppy sim

# $(EQUIVALENCE) --config JOB
EQUIVALENCE = eqcheck
