# The release lane's fill comes within 0.1 to 0.2 um of its outline at the south and north edges, because the fill
# stage sizes the layout's extent (TopMetal1 reaches 0.63 um past the outline) and not the outline, and the chip's
# wires on the first track outside the lanes then sit 0.415 um from it. The ECO takes a copy whose fill keeps
# 0.42 um inside the outline and 0.92 um off every pin, and the release's lane GDS stays as it is.
LANE_MENDED := build/lane_mended

.PHONY: lane-mended lane-mended-signoff eco-base-layers eco-base-layers-selftest eco-fill-rules
lane-mended: $(LANE_MENDED)/final.gds

$(LANE_MENDED)/final.gds: $(LANE)/final.gds $(LANE_VIEWS)/corr_lane.lef flow/lane_fill_mend.py
	mkdir -p $(@D)
	klayout -zz -r flow/lane_fill_mend.py -rd input=$< -rd abstract=$(LANE_VIEWS)/corr_lane.lef -rd layers="Metal1 Metal2 Metal3 Metal4" \
		-rd edge=0.42 -rd out=$@ 2>&1 | tee $(@D)/7_fill_mend.log

lane-mended-signoff: $(LANE_MENDED)/final.gds
	signoff run signoff/lane_mended.toml

# the ECO's fill: the base's, taken out only next to changed metal and filled again there, with the mended lane
$(ECO)/final.gds: $(ECO)/7_sealed.gds $(CHIP)/final.gds $(LANE_MENDED)/final.gds flow/eco_fill.py
	klayout -zz -r flow/eco_fill.py -rd input=$< -rd base=$(CHIP)/final.gds -rd blocks="corr_lane=$(LANE_MENDED)/final.gds" \
		-rd out=$@ 2>&1 | tee $(ECO)/7_fill.log

# every layer below Metal1 as the base drew it
eco-base-layers: $(ECO)/final.gds $(CHIP)/final.gds flow/base_layers.py
	klayout -zz -r flow/base_layers.py -rd reference=$(CHIP)/final.gds -rd candidate=$(ECO)/final.gds 2>&1 | tee $(ECO)/base_layers.log

eco-base-layers-selftest: $(CHIP)/final.gds flow/base_layers.py
	mkdir -p $(ECO)
	klayout -zz -r flow/base_layers.py -rd reference=$(CHIP)/final.gds -rd selftest=1 2>&1 | tee $(ECO)/base_layers_selftest.log

# the kit's filler rules on windows 12 um around the two lane rows, and on any window given around new wires
LANE_ROW_WINDOWS := 628,834,1533,1143 628,1200,1533,1510
ECO_FILL_WINDOWS ?=

eco-fill-rules: $(ECO)/final.gds flow/fill_rules.sh flow/fill_windows.py flow/fill_markers.py flow/fill_overlap.drc
	flow/fill_rules.sh $< $(ECO)/fill_rules $(LANE_ROW_WINDOWS) $(ECO_FILL_WINDOWS)
