# the kit's full DRC deck, run by hand beside sign-off: its tables side by side on one GDS, and alone on each
# kit cell that holds markers of the chip's run
KIT_DECK_CELLS_OUT ?= build/kit_deck_cells
KIT_DECK_CELL_THREADS := MAIN_THREADS=2 DENSITY_THREADS=1 MAXIMAL_THREADS=1
CLIP_GDS ?= build/chip/final.gds
CLIP_RECT ?= 1270,0,1380,330
CLIP_OUT ?= build/kit_deck_clip
SRAM_GDS = $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_$(1)_c2_bm_bist.gds

# name, GDS and top cell of every cell that holds markers of the chip run
KIT_DECK_CELLS := \
	bondpad_70x70,$(PLATFORM)/gds/bondpad_70x70.gds,bondpad_70x70 \
	sg13g2_IOPadIn,$(KIT)/sg13g2_io/gds/sg13g2_io.gds,sg13g2_IOPadIn \
	sg13g2_IOPadOut16mA,$(KIT)/sg13g2_io/gds/sg13g2_io.gds,sg13g2_IOPadOut16mA \
	sg13g2_IOPadVdd,$(KIT)/sg13g2_io/gds/sg13g2_io.gds,sg13g2_IOPadVdd \
	sg13g2_IOPadVss,$(KIT)/sg13g2_io/gds/sg13g2_io.gds,sg13g2_IOPadVss \
	sg13g2_IOPadIOVdd,$(KIT)/sg13g2_io/gds/sg13g2_io.gds,sg13g2_IOPadIOVdd \
	sg13g2_IOPadIOVss,$(KIT)/sg13g2_io/gds/sg13g2_io.gds,sg13g2_IOPadIOVss \
	RM_IHPSG13_1P_BLDRV@512x64,$(call SRAM_GDS,512x64),RM_IHPSG13_1P_BLDRV \
	RM_IHPSG13_1P_BLDRV@256x64,$(call SRAM_GDS,256x64),RM_IHPSG13_1P_BLDRV

.PHONY: kit-deck kit-deck-cells kit-deck-clip kit-deck-counts-selftest

# the full deck on one GDS, its tables side by side
kit-deck:
	@[ -n "$(GDS)" ] && [ -n "$(TOP)" ] && [ -n "$(OUT)" ] || { echo "usage: make kit-deck GDS=file TOP=cell OUT=folder"; exit 1; }
	bash flow/kit_deck.sh $(GDS) $(TOP) $(OUT)

# every cell alone, one after another; the table is written even when a run fails
kit-deck-cells:
	@mkdir -p $(KIT_DECK_CELLS_OUT) runs
	@failed=0; \
	{ \
	echo "Made by make kit-deck-cells, with $(KIT_DECK_CELL_THREADS)."; \
	echo "Every cell is its own top cell. Counts are markers in the report, by rule."; \
	echo; \
	printf "%-28s %-8s %8s %8s  %s\n" cell table seconds markers rules; \
	for entry in $(KIT_DECK_CELLS); do \
		IFS=, read -r name gds top <<< "$$entry"; \
		$(KIT_DECK_CELL_THREADS) bash flow/kit_deck.sh $$gds $$top $(KIT_DECK_CELLS_OUT)/$$name > /dev/null || failed=1; \
		awk -v name=$$name -v out=$(KIT_DECK_CELLS_OUT)/$$name 'NR > 1 { \
			rules = ""; \
			while ((getline line < (out "/counts.txt")) > 0) { split(line, field, " "); if (field[1] == $$1) rules = rules " " field[2] "=" field[3] } \
			close(out "/counts.txt"); \
			status = ($$7 == "finished") ? rules : " FAILED " substr($$0, index($$0, $$7)); \
			printf "%-28s %-8s %8s %8s %s\n", name, $$1, $$4, $$6, status }' $(KIT_DECK_CELLS_OUT)/$$name/tables.txt \
			|| { printf "%-28s FAILED no table record\n" $$name; failed=1; }; \
	done; \
	} > runs/kit_cells.txt; \
	cat runs/kit_cells.txt; \
	exit $$failed

# a window of the chip GDS around one south pad, bond pad and seal ring
kit-deck-clip:
	mkdir -p $(CLIP_OUT)
	strmclip -t merano_chip -x merano_clip -r $(CLIP_RECT) $(CLIP_GDS) $(CLIP_OUT)/merano_clip.gds
	$(KIT_DECK_CELL_THREADS) bash flow/kit_deck.sh $(CLIP_OUT)/merano_clip.gds merano_clip $(CLIP_OUT)

# the parser must reject a cut report and an item of an undeclared rule
kit-deck-counts-selftest:
	@[ -f "$(REPORT)" ] || { echo "usage: make kit-deck-counts-selftest REPORT=file.lyrdb"; exit 1; }
	mkdir -p build/kit_deck_selftest
	python3 flow/kit_deck_counts.py $(REPORT) > /dev/null
	head -c $$(( $$(stat -c %s $(REPORT)) / 2 )) $(REPORT) > build/kit_deck_selftest/cut.lyrdb
	sed '0,/<category>[^<]*<\/category>/s//<category>no_such_rule<\/category>/' $(REPORT) > build/kit_deck_selftest/undeclared.lyrdb
	@for broken in cut undeclared missing; do \
		if python3 flow/kit_deck_counts.py build/kit_deck_selftest/$$broken.lyrdb > /dev/null; then \
			echo "kit deck counts selftest: $$broken report accepted"; exit 1; fi; \
	done
	@echo "kit deck counts selftest: cut, undeclared and missing reports rejected"
