include tools/tools.mk
.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LANES ?= 6
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
PAD_LIB := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

LANE := build/lane
CHIP := build/chip
LANE_VIEWS := $(LANE)/views
LANE_RTL := rtl/clock_gate.v rtl/corr_lane.v
CHIP_RTL := $(shell cat rtl/files.f 2>/dev/null)
PICTURE_WIDTH := 480

export PDK_ROOT FLOW_HOME

.PHONY: all ci lane chip lane-views lane-synth chip-synth lane-floorplan lane-pdn lane-place chip-floorplan chip-pdn chip-place pictures clean-lane clean-chip

all: lane chip


lane: $(LANE)/3_place.checked lane-views
chip: $(CHIP)/3_place.checked
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/1_floorplan.odb
lane-pdn: $(LANE)/2_pdn.odb
lane-place: $(LANE)/3_place.odb
chip-synth: $(CHIP)/synth.v
chip-floorplan: $(CHIP)/1_floorplan.odb
chip-pdn: $(CHIP)/2_pdn.odb
chip-place: $(CHIP)/3_place.odb
lane-views: $(foreach corner,$(CORNERS),$(LANE_VIEWS)/corr_lane_$(corner).lib)

# synthesis
$(LANE)/synth.v: $(LANE_RTL) flow/lane.f constraints/lane_func.sdc tools/synth.tcl
	mkdir -p $(LANE)
	SYNTH_LIBS="$(CELL_LIB)" SYNTH_LEF=$(TECH_LEF) SYNTH_BLACKBOXES= $(SYNTHESIZE) corr_lane flow/lane.f constraints/lane_func.sdc $@ 2>&1 | tee $(LANE)/synth.log

# the chip's register groups with a common load enable of four bits or more get bank clock gates
CHIP_SYNTH_ENV = SYNTH_LIBS="$(CELL_LIB) $(PAD_LIB) $(SRAM_LIBS) $(LANE_VIEWS)/corr_lane_slow_1p08V_125C.lib" SYNTH_LEF=$(TECH_LEF) \
	SYNTH_BLACKBOXES=corr_lane SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_CLOCK_GATE_BITS=4

$(CHIP)/synth.v: $(CHIP_RTL) rtl/files.f constraints/chip_synth.sdc tools/synth.tcl $(LANE_VIEWS)/corr_lane_slow_1p08V_125C.lib
	mkdir -p $(CHIP)
	$(CHIP_SYNTH_ENV) $(SYNTHESIZE) merano_chip rtl/files.f constraints/chip_synth.sdc $@ LANES=$(LANES) 2>&1 | tee $(CHIP)/synth.log

# lane layout
$(LANE)/1_floorplan.odb: $(LANE)/synth.v constraints/lane_func.sdc flow/lane_floorplan.tcl flow/lane_settings.tcl flow/libraries.tcl flow/tracks.tcl flow/pins.tcl flow/scan_swap.tcl
	RESULTS=$(LANE) $(LAYOUT) flow/lane_floorplan.tcl 2>&1 | tee $(LANE)/1_floorplan.log

$(LANE)/2_pdn.odb: $(LANE)/1_floorplan.odb flow/lane_pdn.tcl
	RESULTS=$(LANE) $(LAYOUT) flow/lane_pdn.tcl 2>&1 | tee $(LANE)/2_pdn.log

$(LANE)/3_place.odb: $(LANE)/2_pdn.odb flow/place.tcl flow/lane_scan.tcl flow/scan_stitch.tcl flow/sdc_checks.tcl flow/checks.tcl constraints/lane_func.sdc
	RESULTS=$(LANE) LEVEL=lane $(LAYOUT) flow/place.tcl 2>&1 | tee $(LANE)/3_place.log

$(LANE)/3_place.checked: $(LANE)/3_place.odb flow/check_floorplan.tcl flow/shift_timing.tcl constraints/lane_shift.sdc
	RESULTS=$(LANE) LEVEL=lane $(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(LANE)/3_place.check.log
	RESULTS=$(LANE) LEVEL=lane $(LAYOUT) flow/shift_timing.tcl 2>&1 | tee $(LANE)/3_place_shift.log
	touch $@

$(LANE_VIEWS)/corr_lane_%.lib: $(LANE)/3_place.odb flow/lane_views.tcl flow/rc.tcl build/rcx/late.rules build/rcx/early.rules
	RESULTS=$(LANE) CORNER=$* $(LAYOUT) flow/lane_views.tcl 2>&1 | tee $(LANE)/4_views_$*.log

$(LANE_VIEWS)/corr_lane.lef: $(LANE_VIEWS)/corr_lane_slow_1p08V_125C.lib

# chip layout
$(CHIP)/1_floorplan.odb: $(CHIP)/synth.v constraints/chip_func.sdc $(LANE_VIEWS)/corr_lane.lef flow/chip_floorplan.tcl flow/chip_settings.tcl flow/libraries.tcl flow/tracks.tcl flow/pad_ring.tcl flow/macros.tcl flow/scan_swap.tcl
	RESULTS=$(CHIP) LANE_VIEWS=$(LANE_VIEWS) $(LAYOUT) flow/chip_floorplan.tcl 2>&1 | tee $(CHIP)/1_floorplan.log

$(CHIP)/2_pdn.odb: $(CHIP)/1_floorplan.odb flow/chip_pdn.tcl
	RESULTS=$(CHIP) LANE_VIEWS=$(LANE_VIEWS) $(LAYOUT) flow/chip_pdn.tcl 2>&1 | tee $(CHIP)/2_pdn.log

$(CHIP)/3_place.odb: $(CHIP)/2_pdn.odb flow/place.tcl flow/bank_gates.tcl flow/spares.tcl flow/chip_scan.tcl flow/scan_stitch.tcl flow/sdc_checks.tcl flow/checks.tcl constraints/chip_func.sdc
	RESULTS=$(CHIP) LANE_VIEWS=$(LANE_VIEWS) LEVEL=chip $(LAYOUT) flow/place.tcl 2>&1 | tee $(CHIP)/3_place.log

$(CHIP)/3_place.checked: $(CHIP)/3_place.odb flow/check_floorplan.tcl flow/shift_timing.tcl constraints/chip_shift.sdc
	RESULTS=$(CHIP) LANE_VIEWS=$(LANE_VIEWS) LEVEL=chip $(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(CHIP)/3_place.check.log
	RESULTS=$(CHIP) LANE_VIEWS=$(LANE_VIEWS) LEVEL=chip $(LAYOUT) flow/shift_timing.tcl 2>&1 | tee $(CHIP)/3_place_shift.log
	touch $@

# clock tree, routing, ECO, GDS and sign-off stages
include flow/backend.mk

# own checks beside sign-off, the documents generated from the routed chip, and the hand-off views
include flow/checks.mk
include flow/gating.mk
include flow/handoff.mk
include flow/kit_deck.mk
include flow/unit_size.mk

# pictures of the placed levels, drawn from their DEF
pictures: runs/pictures/lane_place.png runs/pictures/chip_place.png

runs/pictures/%_place.png: build/%/3_place.odb flow/picture.tcl flow/picture_labels.py
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=$* LANE_VIEWS=$(LANE_VIEWS) DEF=build/$*/3_place.def WIDTH=$(PICTURE_WIDTH) PNG=$@ openroad -no_init -no_splash -exit flow/picture.tcl
	$(if $(filter chip,$*),$(PICTURE_LABELS) -rd design=build/$*/3_place.def -rd png=$@)

clean-lane:
	rm -rf $(LANE)

clean-chip:
	rm -rf $(CHIP)

# the system testbench and its cases as the chip's runs read them: the locked files with the checks of the
# writable set and the register map's version 0x03 (tests/bench)
BENCH_COPY := build/bench/merano_tb.sv
BENCH_CASES := build/bench/cases
.PHONY: bench-copy
bench-copy: $(BENCH_COPY) $(BENCH_CASES)/.copied

# $(call bench_patch,FILE,PATCH,OUT)
bench_patch = patch -p1 --no-backup-if-mismatch -o - $(1) < $(2) > $(3).part 2> $(3).log || { cat $(3).log; rm -f $(3).part; false; }; \
	mv $(3).part $(3)

$(BENCH_COPY): tb/merano_tb.sv tests/bench/merano_tb.patch
	mkdir -p $(@D)
	$(call bench_patch,tb/merano_tb.sv,tests/bench/merano_tb.patch,$@)

$(BENCH_CASES)/.copied: $(wildcard tests/cases/*) tests/bench/workload.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tests/cases/*.stim tests/cases/*.exp $(@D)
	$(call bench_patch,tests/cases/workload.stim,tests/bench/workload.patch,$(@D)/workload.stim)
	rm -f $(@D)/workload.stim.log
	touch $@

# continuous integration
CI := build/ci
EQUIV := build/equiv
UNITS := $(CI)/units
CI_SEED := 1
CI_PARTS := ci-model ci-units ci-fourstate ci-lockstep ci-function ci-flow ci-gating ci-scan ci-early ci-equiv
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
BENCH_TIMEOUT := 1200
VERILATE := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS)
UNIT_BENCHES := $(patsubst tests/unit/%.f,%,$(wildcard tests/unit/*/*.f))
UNIT_SOURCES := $(wildcard rtl/*.v tests/unit/*/*.f tests/unit/*/*.sv tests/unit/*/tb_* tests/models/*.v tb/*.sv)
TRACK_RUNS := full extreme reset
LANE_BENCHES := detect/detector front/corr_sched
EQUIV_CHIP_LIBS := $(CELL_LIB) $(PAD_LIB) $(SRAM_LIBS) $(LANE_VIEWS)/corr_lane_slow_1p08V_125C.lib
CHIP_CLOCKS := clk cnv_clk spi_sclk

.PHONY: $(CI_PARTS) function-lane function-chip early-lane early-chip equiv-lane equiv-chip

# every part runs, and every target in it, even after one fails; the summary gives each part's result and time
ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/summary.txt
	@failed=0; \
	for part in $(CI_PARTS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory --keep-going $$part; then result=passed; else result=FAILED; failed=1; fi; \
		echo "$$part $$result $$(( $$(date +%s) - start )) s" >> $(CI)/summary.txt; \
	done; \
	cat $(CI)/summary.txt; \
	echo "$$(grep -c ' passed ' $(CI)/summary.txt) passed, $$(grep -c ' FAILED ' $(CI)/summary.txt) failed"; \
	exit $$failed

# lock-step run of every case with the unit gates held open against the chip as built, and the check that
# the compare fails on a copy that differs
include tests/verification.mk
.PHONY: ci-lockstep
ci-lockstep: lockstep lockstep-faults gate-units-faults mutant-units wide-system

# reference model
ci-model: bench-copy
	python3 model/gen_cases.py --check --out $(BENCH_CASES)
	python3 model/test_model.py

# unit testbenches, one build per file list
ci-units: $(foreach bench,$(UNIT_BENCHES),$(UNITS)/$(bench).passed) $(foreach run,$(TRACK_RUNS),$(UNITS)/track/track_$(run).passed)
ci-units: $(foreach bench,$(LANE_BENCHES),$(UNITS)/$(bench)_lanes$(LANES).passed)

# kept between runs, so that a bench is built again only when its sources change
.SECONDARY: $(foreach bench,$(UNIT_BENCHES),$(UNITS)/$(bench)/Vtb) $(foreach run,mixed $(TRACK_RUNS),$(UNITS)/track/vectors_$(run)/cfg.hex)
.SECONDARY: $(foreach bench,$(LANE_BENCHES),$(UNITS)/$(bench)_lanes$(LANES)/Vtb)

$(UNITS)/%/Vtb: tests/unit/%.f $(UNIT_SOURCES)
	mkdir -p $(@D)
	$(VERILATE) -f $< --top-module tb -Mdir $(@D) > $(@D).build.log 2>&1 || { tail -n 30 $(@D).build.log; false; }

# the benches of units with a LANES parameter also run at the chip's count
$(UNITS)/%_lanes$(LANES)/Vtb: tests/unit/%.f $(UNIT_SOURCES)
	mkdir -p $(@D)
	$(VERILATE) -GLANES=$(LANES) -f $< --top-module tb -Mdir $(@D) > $(@D).build.log 2>&1 || { tail -n 30 $(@D).build.log; false; }

# the detector runs again at ten lanes, the most that the specification allows, where its measurement queue
# meets the longest burst
WIDE_BENCHES := detect/detector
ci-units: $(foreach bench,$(WIDE_BENCHES),$(UNITS)/$(bench)_lanes10.passed)
.SECONDARY: $(foreach bench,$(WIDE_BENCHES),$(UNITS)/$(bench)_lanes10/Vtb)

$(UNITS)/%_lanes10/Vtb: tests/unit/%.f $(UNIT_SOURCES)
	mkdir -p $(@D)
	$(VERILATE) -GLANES=10 -f $< --top-module tb -Mdir $(@D) > $(@D).build.log 2>&1 || { tail -n 30 $(@D).build.log; false; }

# $(call run_bench,BINARY,LOG,PLUSARGS): a bench passes if it exits 0 and reports no error
run_bench = { timeout $(BENCH_TIMEOUT) $(1) +verilator+seed+$(CI_SEED) $(3) > $(2) 2>&1 && ! grep -q '%Error' $(2); } || { tail -n 30 $(2); false; }

$(UNITS)/%.passed: $(UNITS)/%/Vtb
	$(call run_bench,$<,$(UNITS)/$*.log,$(unit_plusargs_$*))
	touch $@

unit_plusargs_meas/meas_assoc = +vectors=$(UNITS)/meas/vectors.txt
$(UNITS)/meas/meas_assoc.passed: $(UNITS)/meas/vectors.txt

$(UNITS)/meas/vectors.txt: tests/unit/meas/gen_vectors.py model/measurement.py
	python3 tests/unit/meas/gen_vectors.py $@ $(CI_SEED)

unit_plusargs_track/track = +vectors=$(UNITS)/track/vectors_mixed
$(UNITS)/track/track.passed: $(UNITS)/track/vectors_mixed/cfg.hex

track_options_mixed := --scenario mixed
track_options_full := --scenario full
track_options_extreme := --scenario extreme
track_options_reset := --scenario mixed --reset-after 3
track_plusargs_reset := +reset_after=3

$(UNITS)/track/vectors_%/cfg.hex: tests/unit/track/gen_vectors.py tests/unit/track/gen_rom.py model/tracker.py
	python3 tests/unit/track/gen_vectors.py $(@D) --seed $(CI_SEED) $(track_options_$*)

$(UNITS)/track/track_%.passed: $(UNITS)/track/track/Vtb $(UNITS)/track/vectors_%/cfg.hex
	$(call run_bench,$<,$(UNITS)/track/track_$*.log,+vectors=$(UNITS)/track/vectors_$* $(track_plusargs_$*))
	touch $@

# $(call signoff_partial,CONFIG,OUT,OPTIONS): passes only on a partial verdict with no failed check
signoff_partial = signoff run $(1) $(3) --out $(2) 2>&1 | tee $(2).log && \
	tail -n 1 $(2).log | grep -q '^SIGNOFF PARTIAL' && ! grep -Eq '^(FAIL|ERROR)' $(2).log

# sign-off's function checks: the lock, design.json and the system bench on the RTL of the lane and the chip,
# side by side
ci-function:
	$(MAKE) --no-print-directory -j 2 function-lane function-chip

function-lane:
	mkdir -p $(CI)
	$(call signoff_partial,signoff/lane.toml,$(CI)/lane_function,--only $(FUNCTION_CHECKS))

function-chip: bench-copy
	mkdir -p $(CI)
	$(call signoff_partial,signoff/chip.toml,$(CI)/chip_function,--only $(FUNCTION_CHECKS))

# gated and ungated registers of the synthesised chip by unit, and the check's own test on a bad netlist
.PHONY: ci-gating
ci-gating: clock-gating-selftest clock-gating

# both levels through placement, with the stage checks and the floorplan checks
ci-flow: lane chip

# constraints of the placed levels
ci-early: early-lane early-chip

early-lane: ci-flow
	mkdir -p $(CI)
	$(call signoff_partial,signoff/lane.toml,$(CI)/lane_early,--early $(LANE)/3_place.def)

early-chip: ci-flow
	mkdir -p $(CI)
	$(call signoff_partial,signoff/chip.toml,$(CI)/chip_early,--early $(CHIP)/3_place.def)

# the placed netlists against the RTL, with the scan chains held still
ci-equiv: equiv-lane equiv-chip
equiv-lane: $(EQUIV)/lane.proved
equiv-chip: $(EQUIV)/chip.proved

$(EQUIV)/lane/in/net.v: $(LANE)/3_place.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	DB=$< DROP_PORTS=scan_out NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl 2>&1 | tee $(EQUIV)/lane/netlist.log

$(EQUIV)/lane.proved: $(EQUIV)/lane/in/net.v $(LANE_RTL) flow/lane.f tools/equiv.sh
	EQUIV_LIBS="$(CELL_LIB)" EQUIV_CLOCKS=clk EQUIV_HOLD=scan_en=0 EQUIV_LEAVE_OUT=scan_out \
		$(PROVE_EQUAL) rtl $(EQUIV)/lane corr_lane flow/lane.f $< 2>&1 | tee $(EQUIV)/lane.log
	touch $@

# the chip in two steps: the RTL against the synthesized netlist, guided by the stages of synthesis, and that
# netlist against the placed one with registers paired by name
$(EQUIV)/chip_rtl/in/synth.v: $(CHIP)/synth.v tools/synth.tcl tools/stages.tcl
	rm -rf $(EQUIV)/chip_rtl/in
	mkdir -p $(@D)
	EQUIV_STAGES=$(EQUIV)/chip_rtl/in/stages $(CHIP_SYNTH_ENV) \
		$(SYNTHESIZE_STAGES) merano_chip rtl/files.f constraints/chip_synth.sdc $@ LANES=$(LANES) > $(EQUIV)/chip_rtl/synth.log 2>&1
	cmp $@ $(CHIP)/synth.v

$(EQUIV)/chip_rtl.proved: $(EQUIV)/chip_rtl/in/synth.v tools/equiv.sh
	EQUIV_LIBS="$(EQUIV_CHIP_LIBS)" EQUIV_BOXES=corr_lane EQUIV_CLOCKS="$(CHIP_CLOCKS)" EQUIV_STAGES=$(EQUIV)/chip_rtl/in/stages \
		$(PROVE_EQUAL) rtl $(EQUIV)/chip_rtl merano_chip rtl/files.f $< LANES=$(LANES) 2>&1 | tee $(EQUIV)/chip_rtl.log
	touch $@

$(EQUIV)/chip/in/net.v: $(CHIP)/3_place.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	DB=$< OPEN_PINS=corr_lane/scan_in DROP_SPARES=spare_ NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl 2>&1 | tee $(EQUIV)/chip/netlist.log

# the pads are read as their simulation models, so that the held test_mode and scan_en reach the core
$(EQUIV)/chip.proved: $(EQUIV)/chip/in/net.v $(EQUIV)/chip_rtl.proved tools/equiv.sh
	EQUIV_LIBS="$(CELL_LIB) $(SRAM_LIBS) $(LANE_VIEWS)/corr_lane_slow_1p08V_125C.lib" EQUIV_MODELS="$(wildcard tests/models/sg13g2_IOPad*.v)" \
		EQUIV_CLOCKS="$(CHIP_CLOCKS)" EQUIV_HOLD="scan_en=0 test_mode=0" EQUIV_OPEN=corr_lane/scan_in EQUIV_GATE_ENABLES=1 \
		$(PROVE_EQUAL) netlist $(EQUIV)/chip merano_chip $(CHIP)/synth.v $< 2>&1 | tee $(EQUIV)/chip.log
	touch $@

# four-state simulation from reset: no pad output unknown after it
ci-fourstate: fourstate

.PHONY: fourstate
fourstate:
	mkdir -p $(CI)
	$(SIMULATE) -f tests/models/models.f -f rtl/files.f tests/fourstate/tb_fourstate.sv --top tb_fourstate --seed $(CI_SEED) > $(CI)/fourstate.log 2>&1 || { tail -n 20 $(CI)/fourstate.log; false; }
	grep -q '^FOURSTATE PASS' $(CI)/fourstate.log

# scan shift through the stitched chains of the placed chip, lanes included
# the placed netlists in CI, the routed ones at a release (SCAN_STAGE=final SCAN=build/scan_final)
SCAN ?= build/scan
SCAN_STAGE ?= 3_place

.PHONY: scan-shift
scan-shift: $(SCAN)/chip.v $(SCAN)/lane.v $(SCAN)/lengths.txt
	$(SIMULATE_NETLIST) -f tests/scan/cells.f $(SCAN)/lane.v $(SCAN)/chip.v tests/scan/tb_scan_shift.sv --top tb_scan_shift --seed $(CI_SEED) \
		$$(cat $(SCAN)/lengths.txt) > $(SCAN)/scan_shift.log 2>&1 || { tail -n 20 $(SCAN)/scan_shift.log; false; }
	grep -q '^SCAN PASS' $(SCAN)/scan_shift.log

$(SCAN)/chip.v $(SCAN)/lane.v: $(SCAN)/%.v: build/%/$(SCAN_STAGE).odb flow/write_netlist.tcl
	mkdir -p $(@D)
	DB=$< NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(SCAN)/$*_netlist.log 2>&1 || { tail -n 20 $(SCAN)/$*_netlist.log; false; }

$(SCAN)/lengths.txt: $(CHIP)/3_place.odb $(LANE)/3_place.odb tests/scan/chain_lengths.py
	mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py $(CHIP)/3_place.log $(LANE)/3_place.log > $@

# scan shift through every chain of the placed chip
ci-scan: scan-shift
