# the detector and the report port synthesised alone, for the Size table of the detector notes: the detector at
# six, eight and ten lanes without and with bank clock gates, and the report port without them
SIZE := build/size
SIZE_ENV = SYNTH_LIBS="$(CELL_LIB)" SYNTH_LEF=$(TECH_LEF) SYNTH_BLACKBOXES=
SIZE_GATES = SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_CLOCK_GATE_BITS=4
SIZE_DETECTOR := $(foreach lanes,6 8 10,$(SIZE)/detector_$(lanes).v $(SIZE)/detector_$(lanes)_gated.v)

.PHONY: unit-size

unit-size: runs/unit_size.txt

$(SIZE)/detector_%_gated.v: $(CHIP_RTL) rtl/files.f constraints/unit_size.sdc
	@mkdir -p $(SIZE)
	$(SIZE_ENV) $(SIZE_GATES) $(SYNTHESIZE) detector rtl/files.f constraints/unit_size.sdc $@ LANES=$* > $(SIZE)/detector_$*_gated.log 2>&1

$(SIZE)/detector_%.v: $(CHIP_RTL) rtl/files.f constraints/unit_size.sdc
	@mkdir -p $(SIZE)
	$(SIZE_ENV) SYNTH_CLOCK_GATE= $(SYNTHESIZE) detector rtl/files.f constraints/unit_size.sdc $@ LANES=$* > $(SIZE)/detector_$*.log 2>&1

$(SIZE)/rpt_port.v: $(CHIP_RTL) rtl/files.f constraints/unit_size_rpt.sdc
	@mkdir -p $(SIZE)
	$(SIZE_ENV) SYNTH_CLOCK_GATE= $(SYNTHESIZE) rpt_port rtl/files.f constraints/unit_size_rpt.sdc $@ > $(SIZE)/rpt_port.log 2>&1

runs/unit_size.txt: $(SIZE_DETECTOR) $(SIZE)/rpt_port.v flow/unit_size.py
	{ echo "Made by make unit-size (flow/unit_size.py) from the units synthesised alone at the slow corner."; \
	  echo "RTL of commit $$(git log -1 --format=%h -- rtl 2>/dev/null || echo unknown), the last to change rtl/$$(git diff --quiet HEAD -- rtl 2>/dev/null || echo ', with changes not committed')."; \
	  echo; \
	  python3 flow/unit_size.py --liberty $(CELL_LIB) \
		$(foreach netlist,$(SIZE_DETECTOR) $(SIZE)/rpt_port.v,--netlist $(notdir $(basename $(netlist)))=$(netlist)); } > $@.tmp
	mv $@.tmp $@
	cat $@
