# lock-step run: every case in tests/cases into a chip with its unit gates held open and the chip as built
LOCKSTEP := $(CI)/lockstep
LOCKSTEP_CASES := $(patsubst tests/cases/%.stim,%,$(wildcard tests/cases/*.stim))
LOCKSTEP_SOURCES := $(wildcard rtl/*.v tests/models/*.v) rtl/files.f tests/models/models.f tests/lockstep/lockstep.f \
	tests/lockstep/lockstep_tb.sv tb/spi_master.sv tb/converter_driver.sv
LOCKSTEP_JOBS ?= 4

# leaves the parameter UNIT_GATES_OPEN out, for an RTL that does not have it
LOCKSTEP_DEFINES ?=

# the system testbench's own runs, with both copies behind its pads
LOCKSTEP_BENCH := $(LOCKSTEP)/bench
LOCKSTEP_BENCH_RUNS := resets spi random_start
LOCKSTEP_BENCH_SOURCES := $(wildcard rtl/*.v tests/models/*.v tb/*.sv) $(BENCH_COPY) tests/models/models.f tests/lockstep/bench.f \
	tests/lockstep/bench_objects.mk tests/lockstep/lockstep_pair.vlt tests/lockstep/lockstep_pair.sv tests/lockstep/lockstep_main.cpp
lockstep_plusargs_random_start := +verilator+rand+reset+2

.PHONY: lockstep lockstep-cases lockstep-bench lockstep-runs lockstep-faults
.SECONDARY: $(LOCKSTEP)/obj/Vlockstep_tb $(LOCKSTEP_BENCH)/obj/Vmerano_tb

$(LOCKSTEP)/obj/Vlockstep_tb: $(LOCKSTEP_SOURCES)
	mkdir -p $(@D)
	$(VERILATE) $(LOCKSTEP_DEFINES) -f tests/lockstep/lockstep.f --top-module lockstep_tb -Mdir $(@D) > $(LOCKSTEP)/build.log 2>&1 \
		|| { tail -n 30 $(LOCKSTEP)/build.log; false; }

$(LOCKSTEP)/%.passed: $(LOCKSTEP)/obj/Vlockstep_tb tests/cases/%.stim tests/cases/%.exp $(BENCH_CASES)/.copied
	rm -f $@
	$(call run_bench,$<,$(LOCKSTEP)/$*.log,+case=$* +cases=$(BENCH_CASES))
	grep -q '^LOCKSTEP PASS $*:' $(LOCKSTEP)/$*.log
	touch $@

# the testbench instantiates merano_chip, so the chip's top is compiled as merano_chip_copy and
# tests/lockstep/lockstep_pair.sv takes its name
$(LOCKSTEP_BENCH)/files.f: rtl/files.f rtl/merano_chip.v
	mkdir -p $(@D)
	sed 's/^module merano_chip\b/module merano_chip_copy/' rtl/merano_chip.v > $(@D)/merano_chip_copy.v
	grep -q '^module merano_chip_copy\b' $(@D)/merano_chip_copy.v
	sed 's|^rtl/merano_chip.v$$|$(@D)/merano_chip_copy.v|' rtl/files.f > $@
	grep -q '^$(@D)/merano_chip_copy.v$$' $@

# lockstep_main.cpp replaces the generated main, so the build is --exe rather than --binary
$(LOCKSTEP_BENCH)/obj/Vmerano_tb: $(LOCKSTEP_BENCH)/files.f $(LOCKSTEP_BENCH_SOURCES)
	mkdir -p $(@D)
	$(subst --binary,--cc --exe --build,$(VERILATE)) $(LOCKSTEP_DEFINES) -MAKEFLAGS "-f $(CURDIR)/tests/lockstep/bench_objects.mk" \
		-f tests/models/models.f -f $< -f tests/lockstep/bench.f --top-module merano_tb -Mdir $(@D) > $(LOCKSTEP_BENCH)/build.log 2>&1 \
		|| { tail -n 30 $(LOCKSTEP_BENCH)/build.log; false; }

$(LOCKSTEP_BENCH)/%.passed: $(LOCKSTEP_BENCH)/obj/Vmerano_tb
	rm -f $@
	$(call run_bench,$<,$(LOCKSTEP_BENCH)/$*.log,+test=$* $(lockstep_plusargs_$*))
	grep -q '^BENCH PASS' $(LOCKSTEP_BENCH)/$*.log
	grep -q '^LOCKSTEP PASS $*:' $(LOCKSTEP_BENCH)/$*.log
	touch $@

lockstep-cases: $(foreach case,$(LOCKSTEP_CASES),$(LOCKSTEP)/$(case).passed)

lockstep-bench: $(foreach run,$(LOCKSTEP_BENCH_RUNS),$(LOCKSTEP_BENCH)/$(run).passed)

lockstep-runs: lockstep-cases lockstep-bench

# passes only if every case and testbench run ran and matched; the summary line is printed either way.
# The testbench's build runs beside the cases.
lockstep: $(LOCKSTEP)/obj/Vlockstep_tb
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory --keep-going -j $(LOCKSTEP_JOBS) lockstep-runs; \
	passed=0; failed=""; \
	for case in $(LOCKSTEP_CASES); do \
		if [ -f $(LOCKSTEP)/$$case.passed ]; then passed=$$((passed + 1)); else failed="$$failed $$case"; fi; \
	done; \
	runs=0; \
	for run in $(LOCKSTEP_BENCH_RUNS); do \
		if [ -f $(LOCKSTEP_BENCH)/$$run.passed ]; then runs=$$((runs + 1)); else failed="$$failed +test=$$run"; fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	counts="$$passed of $(words $(LOCKSTEP_CASES)) cases and $$runs of $(words $(LOCKSTEP_BENCH_RUNS)) testbench runs"; \
	if [ -z "$$failed" ]; then \
		echo "LOCKSTEP PASS: $$counts matched in every cycle, $$seconds s"; \
	else \
		grep -h '^LOCKSTEP FAIL' $(foreach case,$(LOCKSTEP_CASES),$(LOCKSTEP)/$(case).log) \
			$(foreach run,$(LOCKSTEP_BENCH_RUNS),$(LOCKSTEP_BENCH)/$(run).log) 2>/dev/null; \
		echo "LOCKSTEP FAIL: $$counts matched, failed:$$failed, $$seconds s"; \
		false; \
	fi

# the compare must fail on a copy that differs: an output forced and a declaration dropped inside, a
# declaration dropped in the testbench's resets run, and the random start left apart in the two copies
LOCKSTEP_FAULT_CASE := code_en_lanes

lockstep-faults: $(LOCKSTEP)/obj/Vlockstep_tb $(LOCKSTEP_BENCH)/obj/Vmerano_tb
	! $< +case=$(LOCKSTEP_FAULT_CASE) +force_cycle=150000 > $(LOCKSTEP)/fault_output.log 2>&1
	grep -q '^LOCKSTEP FAIL $(LOCKSTEP_FAULT_CASE): cycle 150000 .*irq is 0 with the gates open and 1 as built' $(LOCKSTEP)/fault_output.log
	! $< +case=$(LOCKSTEP_FAULT_CASE) +drop_declaration=3 > $(LOCKSTEP)/fault_declaration.log 2>&1
	grep -q '^LOCKSTEP FAIL $(LOCKSTEP_FAULT_CASE): cycle .* rpt_' $(LOCKSTEP)/fault_declaration.log
	! $(word 2,$^) +verilator+seed+$(CI_SEED) +test=resets +drop_declaration=2 > $(LOCKSTEP_BENCH)/fault_resets.log 2>&1
	grep -q '^LOCKSTEP FAIL resets: cycle .* rpt_' $(LOCKSTEP_BENCH)/fault_resets.log
	! $(word 2,$^) +verilator+seed+$(CI_SEED) +test=random_start $(lockstep_plusargs_random_start) +separate_start \
		> $(LOCKSTEP_BENCH)/fault_start.log 2>&1
	grep -q '^LOCKSTEP FAIL random_start: cycle -2 .*the copies start apart' $(LOCKSTEP_BENCH)/fault_start.log
	@echo "LOCKSTEP FAULTS SEEN: $$(grep -h '^LOCKSTEP FAIL' $(LOCKSTEP)/fault_output.log $(LOCKSTEP)/fault_declaration.log \
		$(LOCKSTEP_BENCH)/fault_resets.log $(LOCKSTEP_BENCH)/fault_start.log | wc -l) of 4"

# unit benches of the five unit gate enables, built and run as unit benches; det and rptq run again on
# gate_tracker, for RST_CORR held with the detector's gate closed and for the track reports
GATE_BENCHES := trk meas rot det rptq
GATE_TRACKER_RUNS := det rptq
GATE_SOURCES := tests/unit/gates/gate_check.sv $(LOCKSTEP_SOURCES)
GATE_RUNS := $(foreach gate,$(GATE_BENCHES),$(UNITS)/gates/$(gate).passed) \
	$(foreach gate,$(GATE_TRACKER_RUNS),$(UNITS)/gates/$(gate)_gate_tracker.passed)

.PHONY: gate-units gate-units-faults

$(foreach gate,$(GATE_BENCHES),$(UNITS)/gates/$(gate)/Vtb): $(GATE_SOURCES)

$(UNITS)/gates/%_gate_tracker.passed: $(UNITS)/gates/%/Vtb
	$(call run_bench,$<,$(UNITS)/gates/$*_gate_tracker.log,+case=gate_tracker)
	touch $@

ci-units: $(GATE_RUNS)

gate-units: $(GATE_RUNS)

# each bench must fail on a copy of merano_core with one term left out of its gate's enable
GATE_FAULTS := $(UNITS)/gates/faults
gate_fault_trk := spi_trk_start
gate_fault_meas := trk_assoc_next
gate_fault_rot := rot_valid_d
gate_fault_det := lag_busy
gate_fault_rptq := det_declare_next

$(GATE_FAULTS)/%.seen: tests/unit/gates/%.f tests/unit/gates/tb_%.sv $(GATE_SOURCES)
	rm -rf $(GATE_FAULTS)/$* && mkdir -p $(GATE_FAULTS)/$*
	sed '/assign cg_$*_en_d/s/ || $(gate_fault_$*)\b//' rtl/merano_core.v > $(GATE_FAULTS)/$*/merano_core.v
	! cmp -s rtl/merano_core.v $(GATE_FAULTS)/$*/merano_core.v
	sed 's|^rtl/merano_core.v$$|$(GATE_FAULTS)/$*/merano_core.v|' rtl/files.f > $(GATE_FAULTS)/$*/files.f
	sed 's|^-f rtl/files.f$$|-f $(GATE_FAULTS)/$*/files.f|' $< > $(GATE_FAULTS)/$*/bench.f
	$(VERILATE) -f $(GATE_FAULTS)/$*/bench.f --top-module tb -Mdir $(GATE_FAULTS)/$*/obj > $(GATE_FAULTS)/$*/build.log 2>&1 \
		|| { tail -n 30 $(GATE_FAULTS)/$*/build.log; false; }
	! timeout $(BENCH_TIMEOUT) $(GATE_FAULTS)/$*/obj/Vtb > $(GATE_FAULTS)/$*.log 2>&1
	grep '^GATE FAIL u_cg_$*: cycle .* while the conditions require a clock' $(GATE_FAULTS)/$*.log
	touch $@

# each bench must also fail on a copy with its gate stuck open, the enable's D input tied to 1. For meas
# only meas_active is tied, the term that the mutation run left alive.
gate_open_meas := s/cg_meas_en_d = meas_active /cg_meas_en_d = 1'b1 /
gate_open = $(or $(gate_open_$(1)),s/cg_$(1)_en_d = .*;/cg_$(1)_en_d = 1'b1;/)

$(GATE_FAULTS)/%.stuck_open.seen: tests/unit/gates/%.f tests/unit/gates/tb_%.sv $(GATE_SOURCES)
	rm -rf $(GATE_FAULTS)/$*_open && mkdir -p $(GATE_FAULTS)/$*_open
	sed "/assign cg_$*_en_d /$(call gate_open,$*)" rtl/merano_core.v > $(GATE_FAULTS)/$*_open/merano_core.v
	! cmp -s rtl/merano_core.v $(GATE_FAULTS)/$*_open/merano_core.v
	sed 's|^rtl/merano_core.v$$|$(GATE_FAULTS)/$*_open/merano_core.v|' rtl/files.f > $(GATE_FAULTS)/$*_open/files.f
	sed 's|^-f rtl/files.f$$|-f $(GATE_FAULTS)/$*_open/files.f|' $< > $(GATE_FAULTS)/$*_open/bench.f
	$(VERILATE) -f $(GATE_FAULTS)/$*_open/bench.f --top-module tb -Mdir $(GATE_FAULTS)/$*_open/obj > $(GATE_FAULTS)/$*_open/build.log 2>&1 \
		|| { tail -n 30 $(GATE_FAULTS)/$*_open/build.log; false; }
	! timeout $(BENCH_TIMEOUT) $(GATE_FAULTS)/$*_open/obj/Vtb > $(GATE_FAULTS)/$*_open.log 2>&1
	grep '^GATE FAIL u_cg_$*: cycle .* open for .* cycles while no condition holds' $(GATE_FAULTS)/$*_open.log
	touch $@

gate-units-faults: $(foreach gate,$(GATE_BENCHES),$(GATE_FAULTS)/$(gate).seen $(GATE_FAULTS)/$(gate).stuck_open.seen)
	@echo "GATE FAULTS SEEN: $(words $^) of $(words $(GATE_BENCHES) $(GATE_BENCHES))"

# proofs that the serial multiplier's held step count and the SPI request synchroniser's unreset first stage
# change no output. The masked copies of meas_assoc are proved equal to the plain ones both ways first.
MUTANT_PROOFS := $(CI)/mutants
MULTIPLIER_PROOFS := $(MUTANT_PROOFS)/multiplier
MULTIPLIER_SYNTH_ENV = SYNTH_LIBS="$(CELL_LIB)" SYNTH_LEF=$(TECH_LEF) SYNTH_BLACKBOXES=
MULTIPLIER_EQUIV_ENV = EQUIV_LIBS="$(CELL_LIB)" EQUIV_CLOCKS=clk
MULTIPLIER_DESIGNS := plain masked plain_mutant masked_mutant masked_fault

# golden RTL, then the netlist it is proved against
MULTIPLIER_PAIRS := plain:masked masked:masked masked:plain plain:plain \
	plain_mutant:masked_mutant masked_mutant:masked_mutant masked_mutant:plain_mutant plain_mutant:plain_mutant

.PHONY: mutant-proofs

mutant-proofs:
	rm -rf $(MUTANT_PROOFS)
	python3 tests/mutants/prove.py prepare $(MUTANT_PROOFS)
	for design in $(MULTIPLIER_DESIGNS); do \
		$(MULTIPLIER_SYNTH_ENV) $(SYNTHESIZE) meas_assoc $(MULTIPLIER_PROOFS)/$$design/files.f tests/mutants/meas_assoc.sdc \
			$(MULTIPLIER_PROOFS)/$$design.v > $(MULTIPLIER_PROOFS)/$$design.synth.log 2>&1 || exit 1; \
	done
	for pair in $(MULTIPLIER_PAIRS); do \
		golden=$${pair%%:*}; netlist=$${pair#*:}; \
		$(MULTIPLIER_EQUIV_ENV) $(PROVE_EQUAL) rtl $(MULTIPLIER_PROOFS)/equal_$${golden}_$${netlist} meas_assoc \
			$(MULTIPLIER_PROOFS)/$$golden/files.f $(MULTIPLIER_PROOFS)/$$netlist.v > $(MULTIPLIER_PROOFS)/equal_$${golden}_$${netlist}.log 2>&1 \
			|| { tail -n 5 $(MULTIPLIER_PROOFS)/equal_$${golden}_$${netlist}.log; exit 1; }; \
		echo "equal: $$golden and the netlist of $$netlist"; \
	done
	# exit 1 is a proved difference, and any other failure means that the proof did not run
	status=0; $(MULTIPLIER_EQUIV_ENV) $(PROVE_EQUAL) rtl $(MULTIPLIER_PROOFS)/equal_plain_masked_fault meas_assoc \
		$(MULTIPLIER_PROOFS)/plain/files.f $(MULTIPLIER_PROOFS)/masked_fault.v > $(MULTIPLIER_PROOFS)/equal_plain_masked_fault.log 2>&1 \
		|| status=$$?; test $$status -eq 1
	@echo "not equal, as it must be: plain and the netlist of masked_fault"
	python3 tests/mutants/prove.py run $(MUTANT_PROOFS)

# the surviving mutant of the chip-select synchroniser in release 2.5's sign-off (u_sync_select's output
# inverted): the SPI unit bench, which cuts frames with rst_n, must fail on it, as the system testbench's
# resets run does since its frames cut by rst_n end in a whole write (tests/bench/merano_tb.patch)
MUTANT_UNITS := $(CI)/mutant_units
.PHONY: mutant-units
mutant-units: $(MUTANT_UNITS)/spi_arm.failed $(MUTANT_UNITS)/fold_entry.failed

$(MUTANT_UNITS)/spi_arm.failed: $(UNIT_SOURCES)
	rm -rf $(MUTANT_UNITS)/spi_arm
	mkdir -p $(MUTANT_UNITS)/spi_arm
	sed 's/else if (select_high)/else if (!select_high)/' rtl/clk_rst.v > $(MUTANT_UNITS)/spi_arm/clk_rst.v
	! cmp -s rtl/clk_rst.v $(MUTANT_UNITS)/spi_arm/clk_rst.v
	sed 's|^rtl/clk_rst.v$$|$(MUTANT_UNITS)/spi_arm/clk_rst.v|' tests/unit/top/spi.f > $(MUTANT_UNITS)/spi_arm/spi.f
	grep -q '^$(MUTANT_UNITS)/spi_arm/clk_rst.v$$' $(MUTANT_UNITS)/spi_arm/spi.f
	$(VERILATE) -f $(MUTANT_UNITS)/spi_arm/spi.f --top-module tb -Mdir $(MUTANT_UNITS)/spi_arm/obj > $(MUTANT_UNITS)/spi_arm/build.log 2>&1 \
		|| { tail -n 30 $(MUTANT_UNITS)/spi_arm/build.log; false; }
	! timeout $(BENCH_TIMEOUT) $(MUTANT_UNITS)/spi_arm/obj/Vtb +verilator+seed+$(CI_SEED) > $(MUTANT_UNITS)/spi_arm/run.log 2>&1
	grep -q 'reset after edge 0: the cut frame changed' $(MUTANT_UNITS)/spi_arm/run.log
	@echo "mutant units: the SPI unit bench fails on the inverted chip-select synchroniser"
	touch $@

# sign-off's surviving mutant of the detector's fold (its test of an entry that holds the code stuck at 0): a
# fold that reads such a code is undone by the entry's write-back, which no output shows, and sign-off's mutants
# run without assertions; the detector bench's assertion must fail on it in the lag that leaves a group out
$(MUTANT_UNITS)/fold_entry.failed: $(UNIT_SOURCES)
	rm -rf $(MUTANT_UNITS)/fold_entry
	mkdir -p $(MUTANT_UNITS)/fold_entry
	sed 's/if (entry_state\[e\] != ENTRY_FREE && entry_code\[e\] == fetch_code\[5:0\])/if (1'"'"'b0 \&\& entry_code[e] == fetch_code[5:0])/' \
		rtl/detector.v > $(MUTANT_UNITS)/fold_entry/detector.v
	! cmp -s rtl/detector.v $(MUTANT_UNITS)/fold_entry/detector.v
	sed 's|^rtl/detector.v$$|$(MUTANT_UNITS)/fold_entry/detector.v|' tests/unit/detect/detector.f > $(MUTANT_UNITS)/fold_entry/detector.f
	grep -q '^$(MUTANT_UNITS)/fold_entry/detector.v$$' $(MUTANT_UNITS)/fold_entry/detector.f
	$(VERILATE) -GLANES=$(LANES) -f $(MUTANT_UNITS)/fold_entry/detector.f --top-module tb -Mdir $(MUTANT_UNITS)/fold_entry/obj \
		> $(MUTANT_UNITS)/fold_entry/build.log 2>&1 || { tail -n 30 $(MUTANT_UNITS)/fold_entry/build.log; false; }
	! timeout $(BENCH_TIMEOUT) $(MUTANT_UNITS)/fold_entry/obj/Vtb +verilator+seed+$(CI_SEED) > $(MUTANT_UNITS)/fold_entry/run.log 2>&1
	grep -q 'fold read word 0 of code .* while an entry holds it' $(MUTANT_UNITS)/fold_entry/run.log
	@echo "mutant units: the detector bench fails on the fold that reads a code held in an entry"

# the system testbench at eight and ten lanes: the chip's RTL with LANES set in a copy of its top, and the
# cases that the model writes for that width, in the runs that sign-off makes at six lanes. code_en_lanes, and
# crosscode_groups at ten lanes, check their own purpose for six lanes and are left out
WIDE := $(CI)/wide
comma := ,
WIDE_WIDTHS := 8 10
WIDE_SKIP_8 := code_en_lanes
WIDE_SKIP_10 := code_en_lanes,crosscode_groups
WIDE_SOURCES := $(wildcard rtl/*.v tests/models/*.v tb/*.sv) $(BENCH_COPY) rtl/files.f tests/models/models.f
.PHONY: wide-system
.SECONDARY: $(foreach width,$(WIDE_WIDTHS),$(WIDE)/$(width)/obj/Vmerano_tb $(WIDE)/$(width)/files.f $(WIDE)/$(width)/cases/.written)
wide-system: $(foreach width,$(WIDE_WIDTHS),$(WIDE)/$(width).passed)

$(WIDE)/%/files.f: rtl/files.f rtl/merano_chip.v
	mkdir -p $(@D)
	sed 's/^    parameter LANES = 6,$$/    parameter LANES = $*,/' rtl/merano_chip.v > $(@D)/merano_chip.v
	grep -q '^    parameter LANES = $*,$$' $(@D)/merano_chip.v
	sed 's|^rtl/merano_chip.v$$|$(@D)/merano_chip.v|' rtl/files.f > $@
	grep -q '^$(@D)/merano_chip.v$$' $@

$(WIDE)/%/obj/Vmerano_tb: $(WIDE)/%/files.f $(WIDE_SOURCES)
	$(VERILATE) -f tests/models/models.f -f $< tb/spi_master.sv tb/converter_driver.sv tb/report_monitor.sv \
		tb/correlator_model.sv $(BENCH_COPY) --top-module merano_tb -Mdir $(@D) > $(WIDE)/$*/build.log 2>&1 \
		|| { tail -n 30 $(WIDE)/$*/build.log; false; }

$(WIDE)/%/cases/.written: $(wildcard model/*.py) $(wildcard tests/cases/*.stim)
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 model/gen_cases.py --lanes $* --out $(@D) \
		$(filter-out $(subst $(comma), ,$(WIDE_SKIP_$*)),$(patsubst tests/cases/%.stim,%,$(wildcard tests/cases/*.stim))) \
		> $(WIDE)/$*/cases.log 2>&1 || { tail -n 20 $(WIDE)/$*/cases.log; false; }
	touch $@

$(WIDE)/%.passed: $(WIDE)/%/obj/Vmerano_tb $(WIDE)/%/cases/.written tests/wide/run_wide.py design.json
	rm -f $@
	python3 tests/wide/run_wide.py --binary $< --cases $(WIDE)/$*/cases --skip '$(WIDE_SKIP_$*)' --out $(WIDE)/$* \
		--seed $(CI_SEED) --timeout $(BENCH_TIMEOUT) | tee $(WIDE)/$*.txt
	touch $@
