# documents generated from the routed chip, and the hand-off views of both levels

# the routed levels and their sign-off runs, which may point at other copies
CHIP_DIR ?= $(CHIP)
LANE_DIR ?= $(LANE)
CHIP_SIGNOFF ?= build/signoff/chip
LANE_SIGNOFF ?= build/signoff/lane
RUN_COMMIT ?= $(shell git describe --always --dirty)

DOCS := build/docs
HANDOFF ?= build/handoff
SETUP_CORNER := slow_1p08V_125C
HOLD_CORNER := fast_1p32V_m40C
SESSION_LIMIT := 1800
IO_LEF = $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef

.PHONY: bus-plan pad-list handoff run-name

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

# hand-off views, collected with a checksum of each file
HANDOFF_FILES = merano_chip.gds corr_lane.gds merano_chip.lef corr_lane.lef merano_chip.v corr_lane.v \
	merano_chip_func.sdc $(notdir $(wildcard constraints/*.sdc)) \
	$(foreach corner,$(CORNERS),merano_chip_$(corner).lib corr_lane_$(corner).lib merano_chip_$(corner).spef corr_lane_$(corner).spef)

handoff: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	(echo "# sha256 of each hand-off file, written by make handoff"; cd $(HANDOFF) && sha256sum $(HANDOFF_FILES)) > $@

$(HANDOFF)/merano_chip.gds: $(CHIP_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/corr_lane.gds: $(LANE_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/merano_chip.v: $(CHIP_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/corr_lane.v: $(LANE_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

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
