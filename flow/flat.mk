# FLAT TIMING
# The routed top with all eight slices read as netlists, one mode and corner per
# session. The sessions time the build at hand and never start one, so the top's
# and the slice's final stages must have run.
FLAT_DIR ?= build/flat
FLAT_THREADS ?= 2
FLAT_SDC_DIR ?= constraints
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

# One session: $(1) mode, $(2) corner, $(3) folder, then any further settings.
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_DIR=$(3) TOP_DIR=$(TOP_DIR) SLICE_DIR=$(TOP_SLICE_DIR) $(4) \
  $(RUN_PNR) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

.PHONY: flat-timing flat-timing-bad $(FLAT_SESSIONS)

flat-timing flat-timing-bad $(FLAT_SESSIONS): FLOW_THREADS = $(FLAT_THREADS)

# A session keeps its exit status, so that every session runs and the table is
# printed before the target fails.
flat_mode = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))

$(FLAT_SESSIONS): flat-%:
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/$(flat_mode)_$(flat_corner).summary
	$(call flat_session,$(flat_mode),$(flat_corner),$(FLAT_DIR),FLAT_SDC=$(FLAT_SDC_DIR)/srs_top_$(flat_mode).sdc); \
	  echo $$? > $(FLAT_DIR)/$(flat_mode)_$(flat_corner).status

flat-timing: $(FLAT_SESSIONS)
	@printf '%-6s %-7s %10s %10s %10s %10s %8s %11s %14s %8s  %s\n' mode corner "setup WNS" "setup TNS" \
	  "hold WNS" "hold TNS" failing "slice hold" "boundary hold" seconds result
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    name=$(FLAT_DIR)/$${mode}_$${corner}; \
	    status=$$(cat $$name.status 2>/dev/null); \
	    if [ -s $$name.summary ]; then \
	      awk -v status="$$status" '{ for (i = 1; i <= NF; i++) { split($$i, f, "="); v[f[1]] = f[2] } \
	        printf "%-6s %-7s %10s %10s %10s %10s %8s %11s %14s %8s  %s\n", v["mode"], v["corner"], \
	          v["setup_wns"], v["setup_tns"], v["hold_wns"], v["hold_tns"], v["failing_endpoints"], \
	          v["slice_hold_wns"], v["boundary_hold_wns"], v["seconds"], (status == "0" ? "pass" : "FAIL") }' \
	        $$name.summary; \
	    else \
	      printf '%-6s %-7s no summary, see %s.log\n' $$mode $$corner $$name; \
	    fi; \
	    [ "$$status" = 0 ] || failed=1; \
	  done; \
	done; \
	[ $$failed = 0 ] || { echo "flat timing failed, reports in $(FLAT_DIR)"; exit 1; }

# BAD INPUTS
# Each session must stop, and say why: a gclk period short enough to fail setup, a
# slice SPEF that is missing, one without a hundred of its nets, and a slice netlist
# with one cell that no library has.
FLAT_BAD_DIR := $(FLAT_DIR)/bad
FLAT_BAD_SLICE := $(FLAT_BAD_DIR)/slice_unlinked

flat_expect_failure = ! $(call flat_session,func,slow,$(FLAT_BAD_DIR)/$(1),FLAT_SDC=$(FLAT_SDC_DIR)/srs_top_func.sdc $(2)) \
  && grep -H '$(3)' $(FLAT_BAD_DIR)/$(1)/func_slow.log

flat-timing-bad:
	rm -rf $(FLAT_BAD_DIR)
	mkdir -p $(FLAT_BAD_DIR)/period $(FLAT_BAD_DIR)/spef_missing $(FLAT_BAD_DIR)/spef_partial \
	  $(FLAT_BAD_DIR)/link $(FLAT_BAD_SLICE)
	sed 's/^set gclk_period .*/set gclk_period 700/' $(FLAT_SDC_DIR)/srs_top_func.sdc > $(FLAT_BAD_DIR)/short_gclk.sdc
	awk '/^\*D_NET \*1[0-9][0-9] / { skip = 1 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(TOP_SLICE_DIR)/final.spef > $(FLAT_BAD_DIR)/partial.spef
	sed '0,/ INVx1_ASAP7_75t_L /s// INVx1_ASAP7_75t_MISSING /' $(TOP_SLICE_DIR)/final.v > $(FLAT_BAD_SLICE)/final.v
	ln -sf $(abspath $(TOP_SLICE_DIR)/final.spef) $(FLAT_BAD_SLICE)/final.spef
	$(call flat_expect_failure,period,FLAT_SDC=$(FLAT_BAD_DIR)/short_gclk.sdc,flat timing: negative slack)
	grep -H 'status=fail' $(FLAT_BAD_DIR)/period/func_slow.summary
	$(call flat_expect_failure,spef_missing,FLAT_SLICE_SPEF=$(FLAT_BAD_DIR)/missing.spef,flat timing: cannot read)
	$(call flat_expect_failure,spef_partial,FLAT_SLICE_SPEF=$(FLAT_BAD_DIR)/partial.spef,flat timing: .* lack parasitics)
	$(call flat_expect_failure,link,SLICE_DIR=$(FLAT_BAD_SLICE),flat timing: cells without a timing model)
	@echo "flat timing failed on every bad input, as it must"
