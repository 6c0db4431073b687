# LATENCY SIMULATION
LATENCY_DIR ?= build/latency
LATENCY_BENCH := tests/latency/srs_latency_tb.sv
LATENCY_FILES = $(sort $(wildcard rtl/*.sv)) $(LATENCY_BENCH)

# BAD INPUT
# A copy of the RTL whose slices select two invocations a cycle instead of six, so a
# quad of sixteen invocations needs eight select cycles. The check must fail on it.
# A single extra register would not do, because the limit has one spare cycle. The
# copy's sources are globbed by the shell, because make expands the recipe before the
# copy exists.
LATENCY_BAD_DIR := $(LATENCY_DIR)/bad

.PHONY: latency-sim-bad

latency-sim-bad:
	rm -rf $(LATENCY_BAD_DIR)
	mkdir -p $(LATENCY_BAD_DIR)
	cp -r rtl $(LATENCY_BAD_DIR)/rtl
	sed -i "s/parameter int COMPACT_WIDTH = 6/parameter int COMPACT_WIDTH = 2/" $(LATENCY_BAD_DIR)/rtl/srs_slice.sv
	! cmp -s rtl/srs_slice.sv $(LATENCY_BAD_DIR)/rtl/srs_slice.sv
	if $(call sim_bench,srs_latency_tb,$(LATENCY_BAD_DIR)/latency.log,$(LATENCY_BAD_DIR)/rtl/*.sv $(LATENCY_BENCH)) \
	    && grep -q '^LATENCY PASS' $(LATENCY_BAD_DIR)/latency.log; then \
	  echo "$@: the narrow select was not found"; exit 1; \
	fi
	grep -m 1 '^LATENCY FAIL' $(LATENCY_BAD_DIR)/latency.log
