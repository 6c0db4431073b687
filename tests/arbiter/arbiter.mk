# DISPATCH CHOICE
ARBITER_DIR ?= build/arbiter
ARBITER_BENCH := tests/arbiter/srs_arbiter_tb.sv
ARBITER_FILES := rtl/srs_clock_gate.sv rtl/srs_top_select.sv rtl/srs_top_capture.sv rtl/srs_top_port.sv \
  rtl/srs_top_link.sv rtl/srs_top_arbiter.sv rtl/srs_top_dispatch.sv $(ARBITER_BENCH)

.PHONY: arbiter-sim arbiter-sim-bad

arbiter-sim:
	mkdir -p $(ARBITER_DIR)
	$(call sim_bench,srs_arbiter_tb,$(ARBITER_DIR)/arbiter.log,$(ARBITER_FILES)) || { tail -n 30 $(ARBITER_DIR)/arbiter.log; exit 1; }
	grep '^ARBITER PASS$$' $(ARBITER_DIR)/arbiter.log

# BAD INPUTS
# Copies of the arbiter in which the link never opens, in which no slice ranks as
# sending back to back, and the two survivors of the sign-off's mutant draw on the
# bench without the dispatch runs: slice 6 always ranked within its pair (number 6),
# and bit 2 of the wait count's increment stuck at 1 (number 103). Each must fail.
ARBITER_BAD := arbiter-bad-link arbiter-bad-rank arbiter-bad-mutant-6 arbiter-bad-mutant-103
arbiter-bad-link: ARBITER_EDIT := s/assign link_open = !launch/assign link_open = 1'b0 \&\& !launch/
arbiter-bad-rank: ARBITER_EDIT := s/assign ranked = left/assign ranked = 8'b0 \& left/
arbiter-bad-mutant-6: ARBITER_EDIT := s/= {ranked\[slice\] \&\& waited/= {(slice == 6 ? 1'b1 : ranked[slice]) \&\& waited/
arbiter-bad-mutant-103: ARBITER_EDIT := s/: waited\[slice\] + 3'd1;/: (waited[slice] + 3'd1) | 3'b100;/

.PHONY: $(ARBITER_BAD)
arbiter-sim-bad: $(ARBITER_BAD)

$(ARBITER_BAD): arbiter-bad-%:
	mkdir -p $(ARBITER_DIR)/$*
	sed "$(ARBITER_EDIT)" rtl/srs_top_arbiter.sv > $(ARBITER_DIR)/$*/srs_top_arbiter.sv
	! cmp -s rtl/srs_top_arbiter.sv $(ARBITER_DIR)/$*/srs_top_arbiter.sv
	if $(call sim_bench,srs_arbiter_tb,$(ARBITER_DIR)/$*/arbiter.log,$(filter-out rtl/srs_top_arbiter.sv,$(ARBITER_FILES)) \
	    $(ARBITER_DIR)/$*/srs_top_arbiter.sv) \
	    && grep -q '^ARBITER PASS$$' $(ARBITER_DIR)/$*/arbiter.log; then \
	  echo "$@: the changed arbiter was not found"; exit 1; \
	fi
	grep -m 1 '^ARBITER FAIL' $(ARBITER_DIR)/$*/arbiter.log
