# documents generated from the routed chip, the final timing and IR reports, the hand-off views of both levels
# and the release run

# the routed levels and their sign-off runs, which may point at other copies
CHIP_DIR ?= $(CHIP)
LANE_DIR ?= $(LANE)
CHIP_SIGNOFF ?= build/signoff/chip
LANE_SIGNOFF ?= build/signoff/lane
RUN_COMMIT ?= $(shell git rev-parse --short=7 HEAD)$(shell git diff --quiet HEAD -- || echo -dirty)
LANE_RUN_NAME ?= $(RUN_NAME)

DOCS := build/docs
HANDOFF ?= build/handoff
SETUP_CORNER := slow_1p08V_125C
HOLD_CORNER := fast_1p32V_m40C
SESSION_LIMIT := 1800
IO_LEF = $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef

.PHONY: bus-plan pad-list handoff release-reports clock-power clock-power-selftest unit-power unit-power-selftest run-name signoff

# the documents name the run that made their figures
run-name:
	@test -n "$(RUN_NAME)" || { echo "give the run's name, e.g. make $(MAKECMDGOALS) RUN_NAME=chip_final"; exit 1; }

# bus figures at the setup and the hold corner, from the routed chip and lane with sign-off's parasitics
bus-plan: run-name
	mkdir -p $(DOCS)
	rm -f $(DOCS)/bus_*.rpt
	for corner in $(SETUP_CORNER) $(HOLD_CORNER); do \
		LEVEL=chip CORNER=$$corner RESULTS=$(CHIP_DIR) LANE_VIEWS=$(LANE_VIEWS) DEF=$(CHIP_DIR)/final.def \
			SPEF=$(CHIP_SIGNOFF)/parasitics/$$corner.spef REPORT=$(DOCS)/bus_chip_$$corner.rpt \
			timeout $(SESSION_LIMIT) $(LAYOUT) flow/bus_plan.tcl > $(DOCS)/bus_chip_$$corner.log 2>&1 \
			|| { tail -n 20 $(DOCS)/bus_chip_$$corner.log; exit 1; }; \
		LEVEL=lane CORNER=$$corner RESULTS=$(LANE_DIR) DEF=$(LANE_DIR)/final.def \
			SPEF=$(LANE_SIGNOFF)/parasitics/$$corner.spef REPORT=$(DOCS)/bus_lane_$$corner.rpt \
			timeout $(SESSION_LIMIT) $(LAYOUT) flow/bus_plan.tcl > $(DOCS)/bus_lane_$$corner.log 2>&1 \
			|| { tail -n 20 $(DOCS)/bus_lane_$$corner.log; exit 1; }; \
	done
	python3 flow/bus_plan.py --chip $(DOCS)/bus_chip_$(SETUP_CORNER).rpt $(DOCS)/bus_chip_$(HOLD_CORNER).rpt \
		--lane $(DOCS)/bus_lane_$(SETUP_CORNER).rpt $(DOCS)/bus_lane_$(HOLD_CORNER).rpt \
		--run $(RUN_NAME) --commit $(RUN_COMMIT) --out doc/bus_plan.rst

pad-list: run-name
	python3 flow/pad_list.py --def $(CHIP_DIR)/final.def --settings flow/chip_settings.tcl --lef $(IO_LEF) \
		--run $(RUN_NAME) --commit $(RUN_COMMIT) --out doc/pads.rst

# final timing and IR drop of both levels' sign-off runs: in full under build/docs, and the excerpt in runs/
release-reports: run-name
	python3 flow/signoff_excerpt.py --chip $(CHIP_SIGNOFF) $(RUN_NAME) --lane $(LANE_SIGNOFF) $(LANE_RUN_NAME) \
		--commit $(RUN_COMMIT) --report $(DOCS)/release_reports.rst --out runs/release_reports.rst

# sign-off's clock power split by level of clk_core's tree (trunk, branches, gates, behind the unit gates, leaves
# behind the bank gates, the other clocks), from the chip's sign-off run and the final database that it read;
# it fails where the levels do not add up to sign-off's clock power
CLOCK_POWER_OUT ?= runs/clock_power.txt
clock-power: run-name
	mkdir -p $(DOCS)
	DB=$(CHIP_DIR)/final.odb TSV=$(DOCS)/clock_levels.tsv timeout $(SESSION_LIMIT) $(LAYOUT) flow/clock_levels.tcl \
		> $(DOCS)/clock_levels.log 2>&1 || { tail -n 20 $(DOCS)/clock_levels.log; exit 1; }
	{ echo "# sign-off clock power by level of the tree, run $(RUN_NAME) at commit $(RUN_COMMIT), written by make clock-power"; \
		python3 flow/clock_power_split.py $(CHIP_SIGNOFF)/power $(DOCS)/clock_levels.tsv --report $(CHIP_SIGNOFF)/report.json; \
	} > $(CLOCK_POWER_OUT).part && mv $(CLOCK_POWER_OUT).part $(CLOCK_POWER_OUT)
	cat $(CLOCK_POWER_OUT)

# sign-off's power by unit of the RTL's hierarchy (registers, other cells, bank gates with the cells behind them,
# other clock cells), beside release 2.3's split (runs/unit_power_2.3.json, written by the same script from that
# release's sign-off run); it fails where an instance has no power row or the rows do not add up
UNIT_POWER_OUT ?= runs/unit_power.txt
UNIT_POWER_BASE ?= runs/unit_power_2.3.json
STD_LIBERTY_TYP = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
unit-power: run-name
	mkdir -p $(DOCS)
	{ echo "# sign-off power by unit, run $(RUN_NAME) at commit $(RUN_COMMIT), beside release 2.3, written by make unit-power"; \
		python3 flow/unit_power.py $(CHIP_SIGNOFF)/layout/final.v $(CHIP_SIGNOFF)/power --liberty $(STD_LIBERTY_TYP) \
			--json $(DOCS)/unit_power.json --against $(UNIT_POWER_BASE) --against-label "release 2.3"; \
	} > $(UNIT_POWER_OUT).part && mv $(UNIT_POWER_OUT).part $(UNIT_POWER_OUT)
	cat $(UNIT_POWER_OUT)

# the split is seen to fail on a power list that lacks one instance of the netlist
unit-power-selftest: unit-power
	mkdir -p $(DOCS)/unit_power_bad
	cp $(CHIP_SIGNOFF)/power/clocks.log $(DOCS)/unit_power_bad/
	grep -v '^u_core.u_spi_regs.irq_q' $(CHIP_SIGNOFF)/power/instances.tsv > $(DOCS)/unit_power_bad/instances.tsv
	! python3 flow/unit_power.py $(CHIP_SIGNOFF)/layout/final.v $(DOCS)/unit_power_bad --liberty $(STD_LIBERTY_TYP) \
		> $(DOCS)/unit_power_selftest.log 2>&1
	grep -q 'instances without a power row' $(DOCS)/unit_power_selftest.log

# the split is seen to fail on a level list that names a cell outside sign-off's clock group
clock-power-selftest: clock-power
	{ cat $(DOCS)/clock_levels.tsv; printf 'no_such_clock_cell\tsg13g2_buf_16\tu_pad_clk\t1\t10\ttrunk\n'; } > $(DOCS)/clock_levels_bad.tsv
	! python3 flow/clock_power_split.py $(CHIP_SIGNOFF)/power $(DOCS)/clock_levels_bad.tsv --report $(CHIP_SIGNOFF)/report.json \
		> $(DOCS)/clock_power_selftest.log 2>&1
	grep -q 'not in sign-off.s clock group' $(DOCS)/clock_power_selftest.log
	@echo "clock power selftest: $$(tail -n 1 $(DOCS)/clock_power_selftest.log)"

# hand-off views, with a manifest line for each file: checksum, size, commit, run, sign-off folder and the step
# that made it
HANDOFF_FILES = merano_chip.gds corr_lane.gds merano_chip.lef corr_lane.lef merano_chip.v corr_lane.v \
	merano_chip_lvs.v corr_lane_lvs.v merano_chip_func.sdc $(notdir $(wildcard constraints/*.sdc)) \
	$(foreach corner,$(CORNERS),merano_chip_$(corner).lib corr_lane_$(corner).lib merano_chip_$(corner).spef corr_lane_$(corner).spef)

step.merano_chip.gds = chip-final flow/fill.py
step.corr_lane.gds = lane-final flow/lane_fill_mend.py
step.merano_chip.v = chip-final flow/eco.tcl
step.corr_lane.v = lane-final flow/eco.tcl
step.merano_chip_lvs.v = handoff flow/handoff.tcl netlist
step.corr_lane_lvs.v = handoff flow/handoff.tcl netlist
step.merano_chip.lef = handoff flow/handoff.tcl abstract
step.merano_chip_func.sdc = handoff flow/handoff.tcl abstract
step.corr_lane.lef = lane-final flow/lane_views.tcl
handoff_level = $(if $(filter corr_lane% lane_%,$(1)),lane,chip)
handoff_step = $(or $(step.$(1)),$(if $(filter %.spef,$(1)),$(call handoff_level,$(1))-signoff parasitics), \
	$(if $(filter merano_chip_%.lib,$(1)),handoff flow/handoff.tcl model), \
	$(if $(filter corr_lane_%.lib,$(1)),lane-final flow/lane_views.tcl),$(if $(filter %.sdc,$(1)),committed constraints/$(1)))
handoff_run.chip = $(RUN_NAME) $(CHIP_SIGNOFF)
handoff_run.lane = $(LANE_RUN_NAME) $(LANE_SIGNOFF)
signoff_verdict = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["name"] + " of " + report["top"] \
	+ ", SIGNOFF " + report["verdict"] + (", release run" if report["release"] else ", not a release run"))' $(1)/report.json

handoff: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/MANIFEST.txt: run-name $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(CHIP_SIGNOFF)/report.json $(LANE_SIGNOFF)/report.json
	commit=$(RUN_COMMIT); \
	chip_verdict=$$($(call signoff_verdict,$(CHIP_SIGNOFF))) && lane_verdict=$$($(call signoff_verdict,$(LANE_SIGNOFF))) && { \
		echo "# hand-off views of merano_chip and corr_lane at commit $$commit, run $(RUN_NAME), written by make handoff"; \
		echo "# $(CHIP_SIGNOFF): run $(RUN_NAME), sign-off $$chip_verdict"; \
		echo "# $(LANE_SIGNOFF): run $(LANE_RUN_NAME), sign-off $$lane_verdict"; \
		echo "# sha256 bytes file commit run sign-off step"; \
		$(foreach file,$(HANDOFF_FILES),printf '%s  %10s  %-34s  %s  %s  %s  %s\n' \
			"$$(sha256sum < $(HANDOFF)/$(file) | cut -d ' ' -f 1)" "$$(stat -c %s $(HANDOFF)/$(file))" $(file) $$commit \
			$(handoff_run.$(call handoff_level,$(file))) "$(strip $(call handoff_step,$(file)))" &&) true; \
	} > $@

$(HANDOFF)/merano_chip.gds: $(CHIP_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

LANE_GDS ?= $(LANE_DIR)/final.gds
$(HANDOFF)/corr_lane.gds: $(LANE_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/merano_chip.v: $(CHIP_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/corr_lane.v: $(LANE_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

# netlists with supplies as LVS reads them, every instance kept, one session a level
$(HANDOFF)/merano_chip_lvs.v: $(CHIP_DIR)/final.odb flow/handoff.tcl
	mkdir -p $(@D) $(DOCS)
	LEVEL=chip STEP=netlist CORNER=$(SETUP_CORNER) DB=$< OUT=$(HANDOFF) RESULTS=$(CHIP_DIR) LANE_VIEWS=$(LANE_VIEWS) \
		timeout $(SESSION_LIMIT) $(LAYOUT) flow/handoff.tcl > $(DOCS)/handoff_netlist_chip.log 2>&1 \
		|| { tail -n 20 $(DOCS)/handoff_netlist_chip.log; exit 1; }

$(HANDOFF)/corr_lane_lvs.v: $(LANE_DIR)/final.odb flow/handoff.tcl
	mkdir -p $(@D) $(DOCS)
	LEVEL=lane STEP=netlist CORNER=$(SETUP_CORNER) DB=$< OUT=$(HANDOFF) RESULTS=$(LANE_DIR) \
		timeout $(SESSION_LIMIT) $(LAYOUT) flow/handoff.tcl > $(DOCS)/handoff_netlist_lane.log 2>&1 \
		|| { tail -n 20 $(DOCS)/handoff_netlist_lane.log; exit 1; }

$(HANDOFF)/corr_lane.lef: $(LANE_VIEWS)/corr_lane.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/corr_lane_%.lib: $(LANE_VIEWS)/corr_lane_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# the chip's abstract and its func constraints as the timer reads them
$(HANDOFF)/merano_chip.lef $(HANDOFF)/merano_chip_func.sdc &: $(CHIP_DIR)/final.odb flow/handoff.tcl constraints/chip_func.sdc
	mkdir -p $(HANDOFF) $(DOCS)
	LEVEL=chip STEP=abstract CORNER=$(SETUP_CORNER) DB=$< OUT=$(HANDOFF) RESULTS=$(CHIP_DIR) \
		LANE_VIEWS=$(LANE_VIEWS) timeout $(SESSION_LIMIT) $(LAYOUT) flow/handoff.tcl > $(DOCS)/handoff_chip.log 2>&1 \
		|| { tail -n 20 $(DOCS)/handoff_chip.log; exit 1; }

# the parasitics of each level and corner are sign-off's: the router's rules hold one RC model, so its own
# extraction is the same at every corner
$(HANDOFF)/merano_chip_%.spef: $(CHIP_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/corr_lane_%.spef: $(LANE_SIGNOFF)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# timing models of the chip, one corner a session, without the board's driving cell, which the model would
# otherwise count into every arc
$(DOCS)/chip_func_model.sdc: constraints/chip_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/merano_chip_%.lib: $(CHIP_DIR)/final.odb $(HANDOFF)/merano_chip_%.spef $(DOCS)/chip_func_model.sdc flow/handoff.tcl
	LEVEL=chip STEP=model CORNER=$* DB=$< OUT=$(HANDOFF) SDC=$(DOCS)/chip_func_model.sdc RESULTS=$(CHIP_DIR) \
		LANE_VIEWS=$(LANE_VIEWS) timeout $(SESSION_LIMIT) $(LAYOUT) flow/handoff.tcl > $(DOCS)/handoff_model_$*.log 2>&1 \
		|| { tail -n 20 $(DOCS)/handoff_model_$*.log; exit 1; }

# the release: both levels to GDS, each one's sign-off at the release bars against the recorded figures, the own
# checks, the documents and the hand-off views, from the checkout at one commit
RELEASE := build/release

# the own checks, documents and hand-off views take the lane as the chip holds it, with the mended fill
RELEASE_VIEWS := LANE_SIGNOFF=build/signoff/lane_mended LANE_GDS=$(LANE_MENDED)/final.gds

# steps reach make through a variable, so that make -n lists them and starts none
release_make = $(MAKE) --no-print-directory RUN_NAME=$(RUN_NAME) RUN_COMMIT=$$(cat $(RELEASE)/commit)

# $(call release_step,NAME,COMMAND): the step's output goes to its log and its wall time to times.txt
release_step = @start=$$(date +%s); echo "release step $(1): $(2)"; { $(2); } > $(RELEASE)/$(1).log 2>&1; status=$$?; \
	printf '%-16s %7d s\n' $(1) $$(( $$(date +%s) - start )) >> $(RELEASE)/times.txt; \
	[ $$status = 0 ] || { tail -n 20 $(RELEASE)/$(1).log; \
		echo "release $(RUN_NAME) stopped at step $(1) (exit $$status), see $(RELEASE)/$(1).log"; exit 1; }

# with --release an open item fails too, but only a pass may go on
release_verdict = @tail -n 1 $(RELEASE)/$(1)-signoff.log | grep -q '^SIGNOFF PASS' \
	|| { echo "release $(RUN_NAME) stopped: sign-off of the $(1) ends with '$$(tail -n 1 $(RELEASE)/$(1)-signoff.log)'"; exit 1; }

signoff: run-name
	@git diff --quiet HEAD -- || { echo "release $(RUN_NAME) not started: the checkout has uncommitted changes"; exit 1; }
	@mkdir -p $(RELEASE) && rm -f $(RELEASE)/*.log
	@echo "$(RUN_COMMIT)" > $(RELEASE)/commit
	@echo "# release $(RUN_NAME) at commit $$(cat $(RELEASE)/commit), started $$(date '+%F %T'), wall time of each step" > $(RELEASE)/times.txt
	$(call release_step,lane-final,$(release_make) lane-final)
	$(call release_step,chip-final,$(release_make) chip-final bench-copy)
	$(call release_step,lane-signoff,signoff run signoff/lane.toml --release)
	$(call release_verdict,lane)
	$(call release_step,lane_mended-signoff,signoff run signoff/lane_mended.toml --release)
	$(call release_verdict,lane_mended)
	$(call release_step,chip-signoff,signoff run signoff/chip.toml --release)
	$(call release_verdict,chip)
	$(call release_step,own-checks,$(release_make) $(RELEASE_VIEWS) own-checks)
	$(call release_step,clock-gating,$(release_make) $(RELEASE_VIEWS) clock-gating clock-gating-final clock-gating-selftest)
	$(call release_step,fourstate,$(release_make) fourstate)
	$(call release_step,model-units,$(release_make) ci-model ci-units)
	$(call release_step,lockstep,$(release_make) lockstep)
	$(call release_step,scan-shift,$(release_make) SCAN_STAGE=final SCAN=build/scan_final scan-shift)
	$(call release_step,bus-plan,$(release_make) $(RELEASE_VIEWS) bus-plan)
	$(call release_step,pad-list,$(release_make) $(RELEASE_VIEWS) pad-list)
	$(call release_step,release-reports,$(release_make) $(RELEASE_VIEWS) release-reports)
	$(call release_step,clock-power,$(release_make) $(RELEASE_VIEWS) clock-power clock-power-selftest)
	$(call release_step,unit-power,$(release_make) $(RELEASE_VIEWS) unit-power unit-power-selftest)
	$(call release_step,handoff,$(release_make) $(RELEASE_VIEWS) handoff)
	@awk '!/^#/ { total += $$2 } END { printf "%-16s %7d s\n", "total", total }' $(RELEASE)/times.txt >> $(RELEASE)/times.txt
	@cat $(RELEASE)/times.txt
