LANE_MENDED := build/lane_mended
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LAYER_MAP := $(PLATFORM)/sg13g2.map
CELL_LEF := $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef
CHIP_LEF := $(CELL_LEF) $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
	$(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(LANE_VIEWS)/corr_lane.lef
CHIP_GDS := $(KIT_GDS) $(KIT)/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(LANE_MENDED)/final.gds
GDS_MERGE := klayout -zz -r flow/gds.py

.PHONY: lane-final lane-routed-views lane-signoff chip-final chip-signoff

# every stage's database and layout stays, so that a run restarts from the stage that changed
.PRECIOUS: build/%.odb build/%.def build/%.gds

lane-final: $(LANE)/final.gds $(LANE)/views.routed runs/pictures/lane_route.png $(LANE_MENDED)/final.gds
chip-final: $(CHIP)/final.gds runs/pictures/chip_route.png

# clock tree, global route, detailed route and fill; each stage a session of its own
build/%/4_cts.odb: build/%/3_place.odb flow/cts.tcl flow/%_backend.tcl
	RESULTS=build/$* LEVEL=$* LANE_VIEWS=$(LANE_VIEWS) $(LAYOUT) flow/cts.tcl 2>&1 | tee build/$*/4_cts.log

$(CHIP)/4_cts.odb: flow/clock_sizing.tcl flow/clock_tree_walk.tcl flow/chip_clocks.tcl flow/clock_balance.tcl flow/tree_report.tcl flow/chip_reset_clock.tcl
$(LANE)/5_1_grt.odb: flow/lane_input_diodes.tcl
$(CHIP)/5_1_grt.odb: flow/irq_reset_tap.tcl flow/clock_leaf_layers.tcl
$(CHIP)/5_2_route.odb: flow/hold_wires.tcl

build/%/5_1_grt.odb: build/%/4_cts.odb flow/global_route.tcl
	RESULTS=build/$* LEVEL=$* LANE_VIEWS=$(LANE_VIEWS) $(LAYOUT) flow/global_route.tcl 2>&1 | tee build/$*/5_1_grt.log

build/%/5_2_route.odb: build/%/5_1_grt.odb flow/detail_route.tcl
	RESULTS=build/$* LEVEL=$* LANE_VIEWS=$(LANE_VIEWS) $(LAYOUT) flow/detail_route.tcl 2>&1 | tee build/$*/5_2_route.log

# the chip's clock balanced on the routed database, ahead of the ECO of each mode
$(CHIP)/5_3_clock.odb: $(CHIP)/5_2_route.odb flow/clock_routed.tcl flow/hold_wires.tcl flow/clock_balance.tcl flow/clock_tree_walk.tcl \
		flow/tree_report.tcl flow/corners.tcl flow/chip_backend.tcl flow/rc.tcl flow/spef_without_ports.py $(RCX_RULES) constraints/chip_func.sdc
	RESULTS=$(CHIP) LEVEL=chip LANE_VIEWS=$(LANE_VIEWS) $(LAYOUT) flow/clock_routed.tcl 2>&1 | tee $(CHIP)/5_3_clock.log
$(CHIP)/6_1_eco_shift.odb: $(CHIP)/5_3_clock.odb

# ECO on the routed database, one session a mode: shift hold first, then func, which writes the final database
build/%/6_1_eco_shift.odb: build/%/5_2_route.odb flow/eco.tcl flow/corners.tcl
	RESULTS=build/$* LEVEL=$* MODE=shift LANE_VIEWS=$(LANE_VIEWS) $(LAYOUT) flow/eco.tcl 2>&1 | tee build/$*/6_1_eco_shift.log

build/%/final.odb: build/%/6_1_eco_shift.odb
	RESULTS=build/$* LEVEL=$* MODE=func LANE_VIEWS=$(LANE_VIEWS) $(LAYOUT) flow/eco.tcl 2>&1 | tee build/$*/6_2_eco_func.log

build/%/final.def: build/%/final.odb ;

# extraction rules at sign-off's spread of the slow and fast corners, for the routed stages and the lane's views
RCX_RULES := build/rcx/late.rules build/rcx/early.rules
build/rcx/late.rules: flow/rcx_spread.py
	mkdir -p $(@D)
	python3 flow/rcx_spread.py $(PLATFORM)/IHP_rcx_patterns.rules 1.12 $@

build/rcx/early.rules: flow/rcx_spread.py
	mkdir -p $(@D)
	python3 flow/rcx_spread.py $(PLATFORM)/IHP_rcx_patterns.rules 0.88 $@

$(LANE)/5_2_route.odb $(LANE)/6_1_eco_shift.odb $(LANE)/final.odb $(LANE)/views.routed: flow/rc.tcl $(RCX_RULES)
$(CHIP)/5_2_route.odb $(CHIP)/6_1_eco_shift.odb $(CHIP)/final.odb: flow/rc.tcl $(RCX_RULES)

# each stage reads its level's constraints
$(LANE)/4_cts.odb $(LANE)/5_1_grt.odb $(LANE)/5_2_route.odb $(LANE)/final.odb: constraints/lane_func.sdc
$(LANE)/6_1_eco_shift.odb: constraints/lane_shift.sdc
$(CHIP)/4_cts.odb $(CHIP)/5_1_grt.odb $(CHIP)/5_2_route.odb $(CHIP)/final.odb: constraints/chip_func.sdc
$(CHIP)/6_1_eco_shift.odb: constraints/chip_shift.sdc

# GDS of each level from its final DEF and the layouts of its cells and macros
$(LANE)/7_merged.gds: $(LANE)/final.def flow/gds.py
	$(GDS_MERGE) -rd design=$< -rd lefs="$(CELL_LEF)" -rd layouts="$(KIT_GDS)" -rd map=$(LAYER_MAP) -rd out=$@ 2>&1 | tee $(LANE)/7_gds.log

# the lane's metal fill on the layers that its abstract blocks at the chip, 0.42 um inside its outline: the
# chip cannot fill over the lanes there, and 800 um windows over two or three lanes fell under 25% of Metal2
# to Metal4 without it
$(LANE)/final.gds: $(LANE)/7_merged.gds flow/fill.py
	klayout -zz -r flow/fill.py -rd input=$< -rd layers="Metal1 Metal2 Metal3 Metal4" -rd edge=0.42 -rd out=$@ 2>&1 | tee $(LANE)/7_fill.log

# The lane's fill comes within 0.1 to 0.2 um of its outline at the south and north edges, because the fill stage
# sizes the layout's extent (TopMetal1 reaches 0.63 um past the outline) and not the outline, and the chip's wires
# on the first track outside the lanes then sit 0.415 um from it. The chip takes a copy whose fill keeps 0.42 um
# inside the outline and 0.92 um off every pin, signed off as the level lane_mended; the lane's GDS stays as it is.
.PHONY: lane-mended lane-mended-signoff
lane-mended: $(LANE_MENDED)/final.gds

$(LANE_MENDED)/final.gds: $(LANE)/final.gds $(LANE_VIEWS)/corr_lane.lef flow/lane_fill_mend.py
	mkdir -p $(@D)
	klayout -zz -r flow/lane_fill_mend.py -rd input=$< -rd abstract=$(LANE_VIEWS)/corr_lane.lef -rd layers="Metal1 Metal2 Metal3 Metal4" \
		-rd edge=0.42 -rd out=$@ 2>&1 | tee $(@D)/7_fill_mend.log

lane-mended-signoff: $(LANE_MENDED)/final.gds
	signoff run signoff/lane_mended.toml

# seal ring on the die's outline, drawn by the kit's generator
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

$(CHIP)/sealring.gds: $(CHIP)/final.def
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $<) \
		-rd height=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $<) -rd output=$@ 2>&1 | tee $(CHIP)/7_sealring.log

# the chip with its pads, bond pads, SRAMs and lanes; the SRAMs' bit-cell kits hold cells that are empty
$(CHIP)/7_sealed.gds: $(CHIP)/final.def $(CHIP)/sealring.gds flow/gds.py $(LANE_MENDED)/final.gds
	$(GDS_MERGE) -rd design=$< -rd lefs="$(CHIP_LEF)" -rd layouts="$(CHIP_GDS)" -rd map=$(LAYER_MAP) \
		-rd extra=$(CHIP)/sealring.gds -rd allow_empty=RM_IHPSG13_1P_BITKIT_16x2_ -rd out=$@ 2>&1 | tee $(CHIP)/7_gds.log

# fill inside the seal ring, drawn in the top cell: Activ with GatPoly outside every cell, and Metal1 to TopMetal2
# away from the drawn metal, in tiles of 200 um on four processes; the log ends with the densities it reached
$(CHIP)/final.gds: $(CHIP)/7_sealed.gds flow/fill.py $(LANE_VIEWS)/corr_lane.lef
	klayout -zz -r flow/fill.py -rd input=$< -rd abstracts="corr_lane=$(LANE_VIEWS)/corr_lane.lef" -rd out=$@ 2>&1 | tee $(CHIP)/7_fill.log

# the lane's views for the chip, from the routed lane, one corner a session
$(LANE)/views.routed: $(LANE)/final.odb flow/lane_views.tcl flow/lane_abstract.tcl
	for corner in $(CORNERS); do \
		RESULTS=$(LANE) CORNER=$$corner STAGE=final $(LAYOUT) flow/lane_views.tcl 2>&1 | tee $(LANE)/7_views_$$corner.log || exit 1; \
	done
	touch $@

lane-routed-views: $(LANE)/views.routed

# sign-off, one whole run at a time
lane-signoff: $(LANE)/final.gds
	signoff run signoff/lane.toml

chip-signoff: $(CHIP)/final.gds
	signoff run signoff/chip.toml

runs/pictures/%_route.png: build/%/final.def flow/picture.tcl flow/picture_labels.py
	mkdir -p runs/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=$* LANE_VIEWS=$(LANE_VIEWS) DEF=$< WIDTH=$(PICTURE_WIDTH) PNG=$@ openroad -no_init -no_splash -exit flow/picture.tcl
	$(if $(filter chip,$*),$(PICTURE_LABELS) -rd design=$< -rd png=$@)

# the chip's blocks and SRAMs named by instance on its pictures
PICTURE_LABELS = klayout -zz -r flow/picture_labels.py -rd width=$(PICTURE_WIDTH) \
	-rd lefs="$(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(LANE_VIEWS)/corr_lane.lef"
