CHIP_SIGNOFF ?= build/signoff/chip
LANE_SIGNOFF ?= build/signoff/lane
CHIP_PLACED ?= build/chip/3_place.def
LANE_PLACED ?= build/lane/3_place.def
CHIP_FINAL ?= build/chip/final.def
LANE_FINAL ?= build/lane/final.def
CHECKS := build/checks
CHECK_TIMEOUT := 1800
FLAT_RUNS := func:slow_1p08V_125C func:fast_1p32V_m40C shift:slow_1p08V_125C shift:fast_1p32V_m40C
UTILIZATION_LEFS = $(addprefix $(PLATFORM)/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
	RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

.PHONY: own-checks flat-timing ir-em utilization clock-skew clock-skew-selftest common-path

# all of them, each one even after another has failed
own-checks:
	@failed=0; \
	for check in flat-timing ir-em utilization clock-skew clock-skew-selftest common-path; do $(MAKE) --no-print-directory $$check || failed=1; done; \
	exit $$failed

# one router run for each mode and corner, because with several corners loaded a generated clock's latency mixes them
flat-timing:
	mkdir -p $(CHECKS)/flat_timing
	rm -f $(CHECKS)/flat_timing.rpt $(CHECKS)/flat_timing/*
	@failed=0; \
	for run in $(FLAT_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; name=$(CHECKS)/flat_timing/$${mode}_$$corner; \
		MODE=$$mode CORNER=$$corner CHIP_SIGNOFF=$(CHIP_SIGNOFF) LANE_SIGNOFF=$(LANE_SIGNOFF) LANES=$(LANES) OUT=$$name \
			timeout $(CHECK_TIMEOUT) $(LAYOUT) flow/flat_timing.tcl > $$name.log 2>&1; status=$$?; \
		[ $$status = 0 ] || failed=1; \
		if [ -f $$name.rpt ]; then cat $$name.rpt; \
		elif [ $$status = 124 ]; then echo "ERROR $$mode $$corner: timed out after $(CHECK_TIMEOUT) s"; failed=1; \
		else echo "ERROR $$mode $$corner: $$(grep -m 1 -i error $$name.log || echo 'no summary, see' $$name.log)"; failed=1; fi; \
		echo; \
	done > $(CHECKS)/flat_timing.rpt; \
	grep -E '^(PASS|FAIL|ERROR) ' $(CHECKS)/flat_timing.rpt; \
	[ $$failed = 0 ] && [ $$(grep -c '^PASS ' $(CHECKS)/flat_timing.rpt) = $(words $(FLAT_RUNS)) ]

# register clock skew of clk_core over both levels, func mode at the slow corner, derates off
SKEW_LIMIT := 0.25
clock-skew:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_skew.rpt
	CHIP_SIGNOFF=$(CHIP_SIGNOFF) LANE_SIGNOFF=$(LANE_SIGNOFF) LANES=$(LANES) LIMIT=$(SKEW_LIMIT) OUT=$(CHECKS)/clock_skew \
		timeout $(CHECK_TIMEOUT) $(LAYOUT) flow/clock_skew.tcl > $(CHECKS)/clock_skew.log 2>&1; status=$$?; \
		tail -n 1 $(CHECKS)/clock_skew.rpt 2>/dev/null || echo "ERROR clock skew: no report, see $(CHECKS)/clock_skew.log"; \
		[ $$status = 0 ] && grep -q '^PASS ' $(CHECKS)/clock_skew.rpt

# the same check must fail with 0.3 ns more on one register's clock wire
SKEW_PROBE_PIN := u_core.u_spi_regs.irq_q$$_DFF_PN0_/CLK
clock-skew-selftest:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_skew_probe.rpt
	CHIP_SIGNOFF=$(CHIP_SIGNOFF) LANE_SIGNOFF=$(LANE_SIGNOFF) LANES=$(LANES) LIMIT=$(SKEW_LIMIT) OUT=$(CHECKS)/clock_skew_probe \
		PROBE_PIN='$(SKEW_PROBE_PIN)' PROBE_DELAY=0.3 timeout $(CHECK_TIMEOUT) $(LAYOUT) flow/clock_skew.tcl \
		> $(CHECKS)/clock_skew_probe.log 2>&1; status=$$?; \
		[ $$status = 1 ] || { echo "clock skew selftest: exit $$status with the probe, 1 expected"; exit 1; }
	grep -q '^FAIL register skew' $(CHECKS)/clock_skew_probe.rpt
	@echo "clock skew selftest: $$(tail -n 1 $(CHECKS)/clock_skew_probe.rpt)"

# the clock path shared by launch and capture on the worst path of each bus between differently gated units
common-path:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/common_path.rpt
	CHIP_SIGNOFF=$(CHIP_SIGNOFF) LANE_SIGNOFF=$(LANE_SIGNOFF) LANES=$(LANES) OUT=$(CHECKS)/common_path \
		timeout $(CHECK_TIMEOUT) $(LAYOUT) flow/common_path.tcl > $(CHECKS)/common_path.log 2>&1 \
		|| { tail -n 5 $(CHECKS)/common_path.log; exit 1; }
	cat $(CHECKS)/common_path.rpt

# clk_core's network power on the tree stage's or the global route's database, with the workload activity of a
# sign-off run: for judging a tree before routing. On release 2.4 it read 7.40 mW at both stages against
# sign-off's 7.17 mW on the final database.
CLOCK_ESTIMATE_STAGE ?= 5_1_grt
.PHONY: clock-power-estimate
clock-power-estimate:
	mkdir -p $(CHECKS)
	DB=$(CHIP)/$(CLOCK_ESTIMATE_STAGE).odb PARASITICS=$(if $(filter 4_cts,$(CLOCK_ESTIMATE_STAGE)),placement,global_route) \
		ACTIVITY=$(CHIP_SIGNOFF)/activity/activity.tcl LANE_VIEWS=$(LANE_VIEWS) TSV=$(CHECKS)/clock_power_$(CLOCK_ESTIMATE_STAGE).tsv \
		timeout $(CHECK_TIMEOUT) $(LAYOUT) flow/clock_power_estimate.tcl > $(CHECKS)/clock_power_$(CLOCK_ESTIMATE_STAGE).log 2>&1 \
		|| { tail -n 5 $(CHECKS)/clock_power_$(CLOCK_ESTIMATE_STAGE).log; exit 1; }
	grep '^clock power estimate' $(CHECKS)/clock_power_$(CLOCK_ESTIMATE_STAGE).log

ir-em:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/ir_em.rpt
	timeout $(CHECK_TIMEOUT) python3 flow/ir_em.py $(CHIP_SIGNOFF) $(LANE_SIGNOFF) $(PLATFORM)/lef/sg13g2_tech.lef $(CHECKS)/ir_em.rpt

utilization:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/utilization.rpt
	timeout $(CHECK_TIMEOUT) python3 flow/utilization.py $(addprefix --lef ,$(UTILIZATION_LEFS)) --lanes $(LANES) \
		--stage placed $(CHIP_PLACED) $(LANE_PLACED) --stage final $(CHIP_FINAL) $(LANE_FINAL) --report $(CHECKS)/utilization.rpt

# the estimate at global route against the routed chip's extraction on sign-off's spread, on the same netlist,
# for the margins of repair at global route (runs/grt_margins_table.rst); RUN_NAME names the layout's run
GRT_PORTS := clk cnv_chan cnv_clk cnv_data cnv_frame cnv_iq cnv_ping irq rpt_clk rpt_data rpt_valid rst_n scan_en \
	spi_cs_n spi_miso spi_mosi spi_sclk test_mode
.PHONY: grt-margins
grt-margins: $(CHIP)/5_1_grt.odb $(CHIP)/5_2_route.odb flow/extraction_check.tcl flow/grt_error_table.py
	@test -n "$(RUN_NAME)" || { echo "grt-margins: give RUN_NAME, the run that built the chip"; exit 1; }
	mkdir -p $(CHECKS)/grt
	RESULTS=$(CHIP) LEVEL=chip MODE=func LANE_VIEWS=$(LANE_VIEWS) DB=$(CHIP)/5_1_grt.odb EXTRACTION=global_route \
		OUT=$(CHECKS)/grt/grt_func.tsv LOADS=$(CHECKS)/grt/grt_loads.tsv $(LAYOUT) flow/extraction_check.tcl > $(CHECKS)/grt/grt_func.log 2>&1
	RESULTS=$(CHIP) LEVEL=chip MODE=func LANE_VIEWS=$(LANE_VIEWS) DB=$(CHIP)/5_2_route.odb EXTRACTION=spread \
		OUT=$(CHECKS)/grt/route_func.tsv LOADS=$(CHECKS)/grt/route_loads.tsv $(LAYOUT) flow/extraction_check.tcl > $(CHECKS)/grt/route_func.log 2>&1
	python3 flow/grt_error_table.py --grt $(CHECKS)/grt/grt_func.tsv --routed $(CHECKS)/grt/route_func.tsv --leave-out irq \
		--grt-loads $(CHECKS)/grt/grt_loads.tsv --routed-loads $(CHECKS)/grt/route_loads.tsv $(addprefix --outside ,$(GRT_PORTS)) \
		--title "Global route against the routed chip, func mode, run $(RUN_NAME)" > runs/grt_margins_table.rst
