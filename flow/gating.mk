CHIP_SYNTH ?= build/chip/synth.v
CHIP_FINAL_NETLIST ?= build/chip/final.v
GATING_LIBS = $(CELL_LIB) $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
GATING_TESTS := build/checks/gating_selftest
# release 2.0's gated bits by unit, written by flow/clock_gating.py --write-floor from its synthesis
GATING_FLOOR := tests/gating/release_2.0_floor.tsv
GATING_KEPT := $(CHIP)/synth_gating.txt
GATING_CHECK = timeout 600 python3 flow/clock_gating.py $(addprefix --liberty ,$(GATING_LIBS)) --floor $(GATING_FLOOR) \
	--kept-enables $(GATING_KEPT) --kept-limit 2
# the unit whose first bank gate the selftest takes out: the SPI registers, whose gated bits equal the floor
LOST_GATE_UNIT := u_core.u_spi_regs

.PHONY: clock-gating clock-gating-final clock-gating-selftest

$(GATING_KEPT): $(CHIP)/synth.v tools/gating_summary.py
	$(GATING_SUMMARY) $(CHIP)/synth.log $@

clock-gating: $(CHIP_SYNTH) $(GATING_KEPT) $(GATING_FLOOR)
	mkdir -p build/checks
	rm -f build/checks/clock_gating.rpt
	$(GATING_CHECK) --netlist $(CHIP_SYNTH) --report build/checks/clock_gating.rpt

# the routed chip, whose bank gates follow the enable groups
clock-gating-final: $(CHIP_FINAL_NETLIST) $(GATING_KEPT) $(GATING_FLOOR)
	mkdir -p build/checks
	rm -f build/checks/clock_gating_final.rpt
	$(GATING_CHECK) --netlist $(CHIP_FINAL_NETLIST) --report build/checks/clock_gating_final.rpt

# the bad netlist holds a four-bit bank on a multiplexer hold, and the lost-gate netlist one enable group without
# its gate, so the check must fail on both (exit 1, not 2)
clock-gating-selftest: $(CHIP_SYNTH) $(GATING_KEPT)
	mkdir -p $(GATING_TESTS)
	python3 flow/clock_gating.py --netlist tests/gating/bad.v --liberty $(CELL_LIB) --report $(GATING_TESTS)/bad.rpt; \
		status=$$?; [ $$status = 1 ] || { echo "clock gating selftest: bad.v gave exit $$status, 1 expected"; exit 1; }
	python3 flow/clock_gating.py --netlist tests/gating/good.v --liberty $(CELL_LIB) --report $(GATING_TESTS)/good.rpt
	grep -q '^load  *high  *u_core.u_detector  *4 ' $(GATING_TESTS)/bad.rpt
	python3 tests/gating/lost_gate.py $(CHIP_SYNTH) $(LOST_GATE_UNIT) $(GATING_TESTS)/lost_gate.v
	$(GATING_CHECK) --netlist $(GATING_TESTS)/lost_gate.v --report $(GATING_TESTS)/lost_gate.rpt; \
		status=$$?; [ $$status = 1 ] || { echo "clock gating selftest: lost_gate.v gave exit $$status, 1 expected"; exit 1; }
	grep -q '^FAIL clock gating: .*below the floor: u_core.u_spi_regs bank gate' $(GATING_TESTS)/lost_gate.rpt
	printf 'multiplexer_kept 0\nlate_enable_bits 3\n' > $(GATING_TESTS)/kept_three.txt
	timeout 600 python3 flow/clock_gating.py $(addprefix --liberty ,$(GATING_LIBS)) --netlist $(CHIP_SYNTH) \
		--kept-enables $(GATING_TESTS)/kept_three.txt --kept-limit 2 --report $(GATING_TESTS)/kept_three.rpt; \
		status=$$?; [ $$status = 1 ] || { echo "clock gating selftest: three kept enable bits gave exit $$status, 1 expected"; exit 1; }
	@echo "clock gating selftest: the check failed on the bad bank, the lost gate and three kept enable bits"
