CHIP_SYNTH ?= build/chip/synth.v
GATING_LIBS = $(CELL_LIB) $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
GATING_TESTS := build/checks/gating_selftest

.PHONY: clock-gating clock-gating-selftest

clock-gating: $(CHIP_SYNTH)
	mkdir -p build/checks
	rm -f build/checks/clock_gating.rpt
	timeout 600 python3 flow/clock_gating.py --netlist $(CHIP_SYNTH) $(addprefix --liberty ,$(GATING_LIBS)) \
		--report build/checks/clock_gating.rpt

# the bad netlist holds a four-bit bank on a multiplexer hold, so the check must fail there (exit 1, not 2)
clock-gating-selftest:
	mkdir -p $(GATING_TESTS)
	python3 flow/clock_gating.py --netlist tests/gating/bad.v --liberty $(CELL_LIB) --report $(GATING_TESTS)/bad.rpt; \
		status=$$?; [ $$status = 1 ] || { echo "clock gating selftest: bad.v gave exit $$status, 1 expected"; exit 1; }
	python3 flow/clock_gating.py --netlist tests/gating/good.v --liberty $(CELL_LIB) --report $(GATING_TESTS)/good.rpt
	grep -q '^load  *high  *u_core.u_detector  *4 ' $(GATING_TESTS)/bad.rpt
