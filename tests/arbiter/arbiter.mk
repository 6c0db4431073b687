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
arbiter-bad-mutant-6: ARBITER_EDIT := s/ranked\[slice\] \&\& waited\[slice ^ 2\]/(slice == 6 ? 1'b1 : ranked[slice]) \&\& waited[slice ^ 2]/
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

# DRAWS OF THE BENCH'S LOADS
# A thousand draws of each kind of load that the bench draws, on the RTL at hand or
# on another set of files (ARBITER_MODEL_RTL, named by ARBITER_MODEL_NAME). Not in CI.
# Run with make -j2 at most.
ARBITER_MODEL_BENCH := tests/arbiter/srs_arbiter_model_tb.sv
ARBITER_MODEL_KINDS := every_cycle on_average column full_load named oversubscribed
ARBITER_MODEL_NAME ?= rtl
ARBITER_MODEL_RTL ?= $(filter-out $(ARBITER_BENCH),$(ARBITER_FILES))
ARBITER_MODEL_DRAWS ?= 1000
ARBITER_MODEL_SEED ?= 11
ARBITER_MODEL_DIR = $(ARBITER_DIR)/model/$(ARBITER_MODEL_NAME)
ARBITER_MODEL_RUNS := $(addprefix arbiter-model-,$(ARBITER_MODEL_KINDS))

.PHONY: arbiter-model $(ARBITER_MODEL_RUNS) arbiter-model-2f98af4

arbiter-model: $(ARBITER_MODEL_RUNS)
	cat $(addsuffix .log,$(addprefix $(ARBITER_MODEL_DIR)/,$(ARBITER_MODEL_KINDS))) | grep '^MODEL '

$(ARBITER_MODEL_RUNS): arbiter-model-%:
	mkdir -p $(ARBITER_MODEL_DIR)
	$(call sim_bench,srs_arbiter_model_tb,$(ARBITER_MODEL_DIR)/$*.log,$(ARBITER_MODEL_RTL) $(ARBITER_MODEL_BENCH) \
	  +kind=$* +draws=$(ARBITER_MODEL_DRAWS) +seed=$(ARBITER_MODEL_SEED)) || { tail -n 30 $(ARBITER_MODEL_DIR)/$*.log; exit 1; }
	grep -q '^MODEL $* ' $(ARBITER_MODEL_DIR)/$*.log

# The merge of commit 2f98af4, before the link, on the same draws.
ARBITER_OLD_FILES := srs_clock_gate.sv srs_top_select.sv srs_top_capture.sv srs_top_port.sv srs_top_arbiter.sv \
  srs_top_dispatch.sv

arbiter-model-2f98af4:
	mkdir -p $(ARBITER_DIR)/rtl_2f98af4
	for file in $(ARBITER_OLD_FILES); do git show 2f98af4:rtl/$$file > $(ARBITER_DIR)/rtl_2f98af4/$$file || exit 1; done
	$(MAKE) arbiter-model ARBITER_MODEL_NAME=2f98af4 \
	  ARBITER_MODEL_RTL="$(addprefix $(ARBITER_DIR)/rtl_2f98af4/,$(ARBITER_OLD_FILES))"
