# lock-step run of the functional ECO: the project's lock-step targets run inside the patched copy of the
# sources, so that both testbenches, the cases and the RTL are the copy's, and write into their own folder
ECO_CI := $(ECO)/ci

.PHONY: lockstep-eco

# the copy holds no makefiles, so the project's are read from the root through -I
lockstep-eco: $(ECO_SRC)/.applied
	$(MAKE) -C $(ECO_SRC) -I $(CURDIR) -f $(CURDIR)/Makefile --no-print-directory CI=$(abspath $(ECO_CI)) lockstep
