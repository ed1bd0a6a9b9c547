include tools/tools.mk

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

# layout of both levels through placement, with their checks
ci: lane chip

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

$(CHIP)/synth.v: $(CHIP_RTL) rtl/files.f constraints/chip_func.sdc tools/synth.tcl $(LANE_VIEWS)/corr_lane_slow_1p08V_125C.lib
	mkdir -p $(CHIP)
	SYNTH_LIBS="$(CELL_LIB) $(PAD_LIB) $(SRAM_LIBS) $(LANE_VIEWS)/corr_lane_slow_1p08V_125C.lib" SYNTH_LEF=$(TECH_LEF) SYNTH_BLACKBOXES=corr_lane $(SYNTHESIZE) merano_chip rtl/files.f constraints/chip_func.sdc $@ LANES=$(LANES) 2>&1 | tee $(CHIP)/synth.log

# lane layout
$(LANE)/1_floorplan.odb: $(LANE)/synth.v flow/lane_floorplan.tcl flow/lane_settings.tcl flow/libraries.tcl flow/tracks.tcl flow/pins.tcl flow/scan_swap.tcl
	RESULTS=$(LANE) $(LAYOUT) flow/lane_floorplan.tcl 2>&1 | tee $(LANE)/1_floorplan.log

$(LANE)/2_pdn.odb: $(LANE)/1_floorplan.odb flow/lane_pdn.tcl
	RESULTS=$(LANE) $(LAYOUT) flow/lane_pdn.tcl 2>&1 | tee $(LANE)/2_pdn.log

$(LANE)/3_place.odb: $(LANE)/2_pdn.odb flow/place.tcl flow/lane_scan.tcl flow/scan_stitch.tcl flow/sdc_checks.tcl flow/checks.tcl constraints/lane_func.sdc
	RESULTS=$(LANE) LEVEL=lane $(LAYOUT) flow/place.tcl 2>&1 | tee $(LANE)/3_place.log

$(LANE)/3_place.checked: $(LANE)/3_place.odb flow/check_floorplan.tcl flow/shift_timing.tcl constraints/lane_shift.sdc
	RESULTS=$(LANE) LEVEL=lane $(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(LANE)/3_place.check.log
	RESULTS=$(LANE) LEVEL=lane $(LAYOUT) flow/shift_timing.tcl 2>&1 | tee $(LANE)/3_place_shift.log
	touch $@

$(LANE_VIEWS)/corr_lane_%.lib: $(LANE)/3_place.odb flow/lane_views.tcl
	RESULTS=$(LANE) CORNER=$* $(LAYOUT) flow/lane_views.tcl 2>&1 | tee $(LANE)/4_views_$*.log

$(LANE_VIEWS)/corr_lane.lef: $(LANE_VIEWS)/corr_lane_slow_1p08V_125C.lib

# chip layout
$(CHIP)/1_floorplan.odb: $(CHIP)/synth.v $(LANE_VIEWS)/corr_lane.lef flow/chip_floorplan.tcl flow/chip_settings.tcl flow/libraries.tcl flow/tracks.tcl flow/pad_ring.tcl flow/macros.tcl flow/scan_swap.tcl
	RESULTS=$(CHIP) LANE_VIEWS=$(LANE_VIEWS) $(LAYOUT) flow/chip_floorplan.tcl 2>&1 | tee $(CHIP)/1_floorplan.log

$(CHIP)/2_pdn.odb: $(CHIP)/1_floorplan.odb flow/chip_pdn.tcl
	RESULTS=$(CHIP) LANE_VIEWS=$(LANE_VIEWS) $(LAYOUT) flow/chip_pdn.tcl 2>&1 | tee $(CHIP)/2_pdn.log

$(CHIP)/3_place.odb: $(CHIP)/2_pdn.odb flow/place.tcl flow/chip_scan.tcl flow/scan_stitch.tcl flow/sdc_checks.tcl flow/checks.tcl constraints/chip_func.sdc
	RESULTS=$(CHIP) LANE_VIEWS=$(LANE_VIEWS) LEVEL=chip $(LAYOUT) flow/place.tcl 2>&1 | tee $(CHIP)/3_place.log

$(CHIP)/3_place.checked: $(CHIP)/3_place.odb flow/check_floorplan.tcl flow/shift_timing.tcl constraints/chip_shift.sdc
	RESULTS=$(CHIP) LANE_VIEWS=$(LANE_VIEWS) LEVEL=chip $(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(CHIP)/3_place.check.log
	RESULTS=$(CHIP) LANE_VIEWS=$(LANE_VIEWS) LEVEL=chip $(LAYOUT) flow/shift_timing.tcl 2>&1 | tee $(CHIP)/3_place_shift.log
	touch $@

# pictures of the placed levels, drawn from their DEF
pictures: runs/pictures/lane_place.png runs/pictures/chip_place.png

runs/pictures/%_place.png: build/%/3_place.odb flow/picture.tcl
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=$* LANE_VIEWS=$(LANE_VIEWS) DEF=build/$*/3_place.def WIDTH=$(PICTURE_WIDTH) PNG=$@ openroad -no_init -no_splash -exit flow/picture.tcl

clean-lane:
	rm -rf $(LANE)

clean-chip:
	rm -rf $(CHIP)
