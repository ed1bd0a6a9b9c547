# commands of synthesis, layout, simulation and equivalence

THREADS ?= 4

# $(SYNTHESIZE) TOP FILELIST SDC NETLIST [NAME=VALUE ..], with SYNTH_LIBS, SYNTH_LEF and SYNTH_BLACKBOXES in the environment
SYNTHESIZE = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# $(GATING_SUMMARY) LOG OUT: the counts of the synthesis log's clock gating note, as NAME VALUE lines
GATING_SUMMARY = python3 tools/gating_summary.py

# $(LAYOUT) SCRIPT, run from the project's root
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# $(SIMULATE) -f FILES.f --top TOP --seed N
SIMULATE = poppy sim

# $(SIMULATE_NETLIST) as $(SIMULATE), for a netlist of the kit's cells, whose timing paths and checks are left out
SIMULATE_NETLIST = $(SIMULATE) -nospecify --timescale 1ns/1ps

# $(EQUIVALENCE) --config JOB
EQUIVALENCE = eqcheck

# $(SYNTHESIZE_STAGES) as $(SYNTHESIZE), also writing the inner stages into EQUIV_STAGES
SYNTHESIZE_STAGES = SYNTH_THREADS=$(THREADS) gatesyn tools/stages.tcl

# $(PROVE_EQUAL) rtl FOLDER TOP FILELIST NETLIST [NAME=VALUE ..] or netlist FOLDER TOP GOLDEN NETLIST,
# with EQUIV_LIBS, EQUIV_CLOCKS and the other EQUIV_ settings of tools/equiv.sh in the environment
PROVE_EQUAL = EQUIV_THREADS=$(THREADS) bash tools/equiv.sh

# $(MAP_PATCH) TERMS NETLIST: an ECO's terms mapped onto the spare groups' kinds of gate, with PATCH_LIB in the environment
MAP_PATCH = gatesyn tools/patch_map.tcl

# the four tools must be on PATH
TEAM_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: check-tools
check-tools:
	@for tool in $(TEAM_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
