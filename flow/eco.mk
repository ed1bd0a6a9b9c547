# functional ECO on the routed chip: a change stands as two patches to the frozen sources,
# eco/$(ECO_NAME)/rtl.patch and eco/$(ECO_NAME)/verification.patch, which are applied to a copy. Release 2.3's
# change, access_error, is wired by hand on the spare cells of release 2.2's routed chip.
ECO_NAME ?= access_error
ECO := build/chip_eco
ECO_SRC := $(ECO)/src
ECO_RTL_PATCH := eco/$(ECO_NAME)/rtl.patch
ECO_BENCH_PATCH := eco/$(ECO_NAME)/verification.patch
ECO_FROZEN := $(shell cat rtl/files.f 2>/dev/null) rtl/files.f design.json $(wildcard model/*.py tb/*.sv tb/*.rst tests/cases/* tests/unit/*/*)
ECO_LEFS := $(CELL_LEF) $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
	$(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(LANE_VIEWS)/corr_lane.lef
ECO_STAGE = RESULTS=$(ECO) LEVEL=chip LANE_VIEWS=$(LANE_VIEWS)

.PHONY: eco-source eco-final eco-signoff eco-frozen
eco-source: $(ECO_SRC)/.applied
eco-final: $(ECO)/final.gds runs/pictures/chip_eco_route.png

# the frozen sources with the change applied, and the design description with its paths into the copy; the
# file list is written again only when it changes, so that a change to the tests alone leaves the layout as it is
$(ECO_SRC)/.applied: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO_FROZEN)
	@test -n "$(ECO_NAME)" || { echo "no functional ECO is open: give ECO_NAME, the folder under eco/ with its patches"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents rtl model tb tests design.json $(ECO_SRC)
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_BENCH_PATCH)
	touch $@

$(ECO)/design.json $(ECO)/files.f &: $(ECO_SRC)/.applied flow/eco_design.py
	python3 flow/eco_design.py --source $(ECO_SRC) --design $(ECO)/design.json --files $(ECO)/files.f

# synthesis of the changed RTL, as the base's
$(ECO)/synth.v: $(ECO_RTL_PATCH) $(CHIP_RTL) constraints/chip_func.sdc tools/synth.tcl $(LANE_VIEWS)/corr_lane_slow_1p08V_125C.lib | $(ECO)/files.f
	SYNTH_LIBS="$(CELL_LIB) $(PAD_LIB) $(SRAM_LIBS) $(LANE_VIEWS)/corr_lane_slow_1p08V_125C.lib" SYNTH_LEF=$(TECH_LEF) SYNTH_BLACKBOXES=corr_lane \
		$(SYNTHESIZE) merano_chip $(ECO)/files.f constraints/chip_func.sdc $@ LANES=$(LANES) 2>&1 | tee $(ECO)/synth.log

# the cones to copy, against the routed base's netlist, with the test inputs held at their functional values
$(ECO)/patch.txt: $(ECO)/synth.v $(CHIP)/final.odb flow/eco_cones.py
	python3 flow/eco_cones.py --base $(CHIP)/final.v --changed $(ECO)/synth.v $(addprefix --lef ,$(ECO_LEFS)) \
		--liberty $(CELL_LIB) --hold u_pad_scan_en/p2c --hold u_pad_test_mode/p2c \
		--patch $@ --report $(ECO)/cones.rpt

# the patch placed and routed on the base, then the base's ECO stages, with the port nets read as sign-off reads them
$(ECO)/5_2_route.odb: $(ECO)/patch.txt $(CHIP)/final.odb flow/eco_patch.tcl flow/eco_settings.tcl tools/layout.tcl flow/rc.tcl $(RCX_RULES)
	$(ECO_STAGE) BASE_DB=$(CHIP)/final.odb PATCH=$(ECO)/patch.txt $(LAYOUT) flow/eco_patch.tcl 2>&1 | tee $(ECO)/5_2_patch.log

# the patched chip against the changed RTL's netlist, with the scan chains held still, before any repair of timing
$(ECO)/patch/in/net.v: $(ECO)/5_2_route.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	DB=$< OPEN_PINS=corr_lane/scan_in NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(ECO)/patch_netlist.log 2>&1 || { tail -n 20 $(ECO)/patch_netlist.log; false; }

$(ECO)/patch.proved: $(ECO)/patch/in/net.v tools/equiv.sh
	EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIBS) $(LANE_VIEWS)/corr_lane_slow_1p08V_125C.lib" EQUIV_MODELS="$(wildcard tests/models/sg13g2_IOPad*.v)" \
		EQUIV_CLOCKS="$(CHIP_CLOCKS)" EQUIV_HOLD="scan_en=0 test_mode=0" EQUIV_OPEN=corr_lane/scan_in \
		$(PROVE_EQUAL) netlist $(ECO)/patch merano_chip $(ECO)/synth.v $< 2>&1 | tee $(ECO)/patch_equiv.log
	touch $@

$(ECO)/6_1_eco_shift.odb: $(ECO)/patch.proved $(ECO)/5_2_route.odb flow/eco.tcl flow/corners.tcl flow/spef_without_ports.py constraints/chip_shift.sdc
	$(ECO_STAGE) MODE=shift ECO_CELLS=$(ECO)/eco_cells.txt $(LAYOUT) flow/eco.tcl 2>&1 | tee $(ECO)/6_1_eco_shift.log

$(ECO)/final.odb: $(ECO)/6_1_eco_shift.odb constraints/chip_func.sdc
	$(ECO_STAGE) MODE=func ECO_CELLS=$(ECO)/eco_cells.txt $(LAYOUT) flow/eco.tcl 2>&1 | tee $(ECO)/6_2_eco_func.log

$(ECO)/final.def: $(ECO)/final.odb ;

$(ECO)/sealring.gds: $(ECO)/final.def
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $<) \
		-rd height=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $<) -rd output=$@ 2>&1 | tee $(ECO)/7_sealring.log

$(ECO)/7_sealed.gds: $(ECO)/final.def $(ECO)/sealring.gds flow/gds.py $(LANE)/final.gds
	$(GDS_MERGE) -rd design=$< -rd lefs="$(CHIP_LEF)" -rd layouts="$(CHIP_GDS)" -rd map=$(LAYER_MAP) \
		-rd extra=$(ECO)/sealring.gds -rd allow_empty=RM_IHPSG13_1P_BITKIT_16x2_ -rd out=$@ 2>&1 | tee $(ECO)/7_gds.log

$(ECO)/final.gds: $(ECO)/7_sealed.gds flow/fill.py $(LANE_VIEWS)/corr_lane.lef
	klayout -zz -r flow/fill.py -rd input=$< -rd abstracts="corr_lane=$(LANE_VIEWS)/corr_lane.lef" -rd out=$@ 2>&1 | tee $(ECO)/7_fill.log

runs/pictures/chip_eco_route.png: $(ECO)/final.def flow/picture.tcl flow/picture_labels.py
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=chip LANE_VIEWS=$(LANE_VIEWS) DEF=$< WIDTH=$(PICTURE_WIDTH) PNG=$@ openroad -no_init -no_splash -exit flow/picture.tcl
	$(PICTURE_LABELS) -rd design=$< -rd png=$@

# the frozen table of the ECO's sign-off from its record; committed, since sign-off reads it from the checkout
eco-frozen: $(ECO)/5_2_route.odb flow/eco_frozen.py
	python3 flow/eco_frozen.py --record $(ECO)/eco_patch.rpt --start $(CHIP)/final.def --out signoff/chip_eco_frozen.toml

eco-signoff: $(ECO)/final.gds
	signoff run signoff/chip_eco.toml

# four-state reset check of the changed RTL
.PHONY: fourstate-eco scan-shift-eco
fourstate-eco: $(ECO)/files.f
	mkdir -p $(CI)
	$(SIMULATE) -f tests/models/models.f -f $(ECO)/files.f $(ECO_SRC)/tests/fourstate/tb_fourstate.sv --top tb_fourstate --seed $(CI_SEED) \
		> $(CI)/fourstate_eco.log 2>&1 || { tail -n 20 $(CI)/fourstate_eco.log; false; }
	grep -q '^FOURSTATE PASS' $(CI)/fourstate_eco.log

# Scan shift through every chain of the ECO's chip, whose new registers lengthen the chains. The lane's netlist
# is the base's (build/scan), named in full because the Makefile sets SCAN after this file is read; the
# release run at 407bc4b stopped here on the empty variable.
SCAN_ECO := build/scan_eco

scan-shift-eco: $(SCAN_ECO)/chip.v build/scan/lane.v $(SCAN_ECO)/lengths.txt
	$(SIMULATE_NETLIST) -f tests/scan/cells.f build/scan/lane.v $(SCAN_ECO)/chip.v tests/scan/tb_scan_shift.sv --top tb_scan_shift --seed $(CI_SEED) \
		$$(cat $(SCAN_ECO)/lengths.txt) > $(SCAN_ECO)/scan_shift.log 2>&1 || { tail -n 20 $(SCAN_ECO)/scan_shift.log; false; }
	grep -q '^SCAN PASS' $(SCAN_ECO)/scan_shift.log

$(SCAN_ECO)/chip.v: $(ECO)/final.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	DB=$< NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(SCAN_ECO)/chip_netlist.log 2>&1 || { tail -n 20 $(SCAN_ECO)/chip_netlist.log; false; }

$(SCAN_ECO)/lengths.txt: $(CHIP)/3_place.odb $(LANE)/3_place.odb $(ECO)/5_2_route.odb tests/scan/chain_lengths.py
	mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py $(CHIP)/3_place.log $(LANE)/3_place.log $(ECO)/5_2_patch.log > $@

# the ECO's function checks, its model's cases and the unit benches that it names in ECO_UNIT_BENCHES, built in the
# ECO's copy of the sources
.PHONY: ci-eco function-eco eco-units
ECO_UNIT_BENCHES ?=
ECO_UNITS := $(CI)/eco_units
ci-eco: function-eco fourstate-eco eco-units
	cd $(ECO_SRC) && python3 model/gen_cases.py --check && python3 model/test_model.py

eco-units: $(foreach bench,$(ECO_UNIT_BENCHES),$(ECO_UNITS)/$(bench).passed)

$(ECO_UNITS)/%/Vtb: $(ECO_SRC)/.applied
	mkdir -p $(@D)
	cd $(ECO_SRC) && $(VERILATE) -f tests/unit/$*.f --top-module tb -Mdir $(abspath $(@D)) > $(abspath $(@D)).build.log 2>&1 \
		|| { tail -n 30 $(abspath $(@D)).build.log; false; }

$(ECO_UNITS)/%.passed: $(ECO_UNITS)/%/Vtb
	$(call run_bench,$<,$(ECO_UNITS)/$*.log,)
	touch $@

function-eco: $(ECO)/design.json
	mkdir -p $(CI)
	$(call signoff_partial,signoff/chip_eco.toml,$(CI)/chip_eco_function,--only $(FUNCTION_CHECKS))
