# CLAMP SIMULATION
CLAMP_DIR ?= build/clamp
CLAMP_BENCH := tests/clamp/srs_clamp_count.sv tests/clamp/srs_clamp_watch.sv tests/clamp/srs_clamp_tb.sv
CLAMP_FILES = $(sort $(wildcard rtl/*.sv)) $(CLAMP_BENCH)

# BAD INPUTS
# Each copy of the RTL carries one fault, and the simulation must fail on it.
CLAMP_BAD := clamp-bad-open-bit clamp-bad-wake-open

.PHONY: clamp-sim-bad $(CLAMP_BAD)

clamp-sim-bad: $(CLAMP_BAD)

# Enable of clamp bit 1 (warp_valid) tied high
clamp-bad-open-bit: CLAMP_FAULT_FILE := srs_clamp.sv
clamp-bad-open-bit: CLAMP_FAULT_EDIT := s/\.B (enable)/.B (bit_index == 1 ? 1'b1 : enable)/

# Clamps opened with the slice clock, before the slice reset has acted
clamp-bad-wake-open: CLAMP_FAULT_FILE := srs_top_power.sv
clamp-bad-wake-open: CLAMP_FAULT_EDIT := s/clock_enable <= 1'b1;/& clamp_open <= 1'b1;/

# The copy's sources are globbed by the shell, because make expands the recipe
# before the copy exists.
$(CLAMP_BAD): clamp-bad-%:
	rm -rf $(CLAMP_DIR)/$*
	mkdir -p $(CLAMP_DIR)/$*
	cp -r rtl $(CLAMP_DIR)/$*/rtl
	sed -i "$(CLAMP_FAULT_EDIT)" $(CLAMP_DIR)/$*/rtl/$(CLAMP_FAULT_FILE)
	! cmp -s rtl/$(CLAMP_FAULT_FILE) $(CLAMP_DIR)/$*/rtl/$(CLAMP_FAULT_FILE)
	if $(call sim_bench,srs_clamp_tb,$(CLAMP_DIR)/$*/clamp.log,$(CLAMP_DIR)/$*/rtl/*.sv $(CLAMP_BENCH)) \
	    && grep -q '^CLAMP PASS$$' $(CLAMP_DIR)/$*/clamp.log; then \
	  echo "$@: the fault was not found"; exit 1; \
	fi
	grep -m 1 '^CLAMP FAIL' $(CLAMP_DIR)/$*/clamp.log
