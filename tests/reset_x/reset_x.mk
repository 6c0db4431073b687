# RESET CHECK IN FOUR STATES
RESET_X_DIR ?= build/reset_x
RESET_X_BENCH := tests/reset_x/srs_reset_x_tb.sv
RESET_X_FILES = $(sort $(wildcard rtl/*.sv)) $(RESET_X_BENCH)

# BAD INPUT
# A copy of the RTL whose tile_credit registers have lost their reset. The check must
# fail on it. The copy's sources are globbed by the shell, because make expands the
# recipe before the copy exists.
RESET_X_BAD_DIR := $(RESET_X_DIR)/no_credit_reset

.PHONY: reset-x-sim-bad

reset-x-sim-bad:
	rm -rf $(RESET_X_BAD_DIR)
	mkdir -p $(RESET_X_BAD_DIR)
	cp -r rtl $(RESET_X_BAD_DIR)/rtl
	sed -i "/tile_credit\[lane\] <= 1'b0;/d" $(RESET_X_BAD_DIR)/rtl/srs_top_credit.sv
	! cmp -s rtl/srs_top_credit.sv $(RESET_X_BAD_DIR)/rtl/srs_top_credit.sv
	if $(call sim_bench,srs_reset_x_tb,$(RESET_X_BAD_DIR)/reset_x.log,$(RESET_X_BAD_DIR)/rtl/*.sv $(RESET_X_BENCH)) \
	    && grep -q '^RESET-X PASS$$' $(RESET_X_BAD_DIR)/reset_x.log; then \
	  echo "$@: the missing reset was not found"; exit 1; \
	fi
	grep -m 1 '^RESET-X FAIL' $(RESET_X_BAD_DIR)/reset_x.log
