# Letaba-SRS build: slice and top from RTL to placement, hand-off views, checks.
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/stamps.mk
include tools/tools.mk
include flow/slice.mk
include tools/equivalence.mk
include flow/top.mk
include flow/flat.mk
include tools/sim.mk
include tests/clamp/clamp.mk
include tests/reset_x/reset_x.mk
include tests/latency/latency.mk
include tests/arbiter/arbiter.mk
include tests/harness/harness.mk
include tests/pins/pins.mk

SIGNOFF ?= signoff
CI_DIR := build/ci
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TARGET_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
CHECK_TARGETS = CHECK_LEFS="$(TARGET_LEFS) $(2)" CHECK_LEVEL=$(1) CHECK_DEF=$(3) $(4) \
  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl

.PHONY: all ci ci-function-slice ci-function-top ci-function-top-within ci-early-slice ci-early-top ci-targets

all: slice-abstract top-place

# CI
# The function checks of each level (coverage since the RTL freeze), the slice's flow through placement with its
# equivalence check, the early sign-off of both levels, the floorplan targets and the
# project's own four-state benches, the bench of the dispatch choice with its bad
# inputs, and the top's bench with the slices' pins watched on the random run and the
# make-up cases.
ci: tools-present ci-function-slice ci-function-top ci-function-top-within slice-equiv ci-early-slice \
  ci-early-top ci-targets clamp-sim reset-x-sim latency-sim arbiter-sim arbiter-sim-bad bench-pins-ci

ci-function-slice:
	$(SIGNOFF) run signoff/srs_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/slice_function

ci-function-top:
	$(SIGNOFF) run signoff/srs_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top_function

# Coverage and mutants are judged only when every run of the bench passes, so the
# top's are judged again on a copy of its design without the runs that fail on a
# listed miss (BENCH_MISSES). That copy is written here and never committed. The
# dispatch run at seed 64 passes but stays out of the copy with the others, because
# CI would otherwise run it for every mutant; the release's sign-off run judges it.
BENCH_MISSES := "+test=dispatch +seed=11" "+test=dispatch +seed=23" "+test=dispatch +seed=37" \
  "+test=dispatch +seed=51" "+test=dispatch +seed=64"
TOP_DESIGN_WITHIN := $(CI_DIR)/srs_top_within.json
ci-function-top-within: designs/srs_top.json
	mkdir -p $(CI_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  runs = design["bench"]["plusargs"]; misses = sys.argv[3:]; \
	  missing = [run for run in misses if run not in runs]; \
	  missing and sys.exit("not in the bench: " + ", ".join(missing)); \
	  design["bench"]["plusargs"] = [run for run in runs if run not in misses]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $(TOP_DESIGN_WITHIN) $(BENCH_MISSES)
	$(SIGNOFF) run signoff/srs_top_within.toml --only design,bench,coverage,mutants \
	  -D design_file=$(TOP_DESIGN_WITHIN) --out $(CI_DIR)/top_function_within

ci-early-slice: $(SLICE_DIR)/placed.def
	$(SIGNOFF) run signoff/srs_slice.toml --early $< --out $(CI_DIR)/slice_early

ci-early-top: $(TOP_DIR)/placed.def
	$(SIGNOFF) run signoff/srs_top.toml --early $< --out $(CI_DIR)/top_early

ci-targets: $(SLICE_DIR)/floorplan.def $(SLICE_DIR)/placed.def $(TOP_DIR)/placed.def
	$(call CHECK_TARGETS,slice_floorplan,,$(SLICE_DIR)/floorplan.def)
	$(call CHECK_TARGETS,slice,,$(SLICE_DIR)/placed.def)
	$(call CHECK_TARGETS,top,$(TOP_SLICE_LEF),$(TOP_DIR)/placed.def,CHECK_CHAINS=16 CHECK_FIRST_CHAIN=80)

# PICTURE
# The README's picture, drawn from the routed top and reduced to 640 pixels.
.PHONY: layout-image
layout-image: $(TOP_DIR)/final.def $(TOP_SLICE_LEF) scripts/layout_image.tcl
	IMAGE_LEFS="$(TARGET_LEFS) $(TOP_SLICE_LEF)" IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_PNG=$(TOP_DIR)/layout_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit scripts/layout_image.tcl > $(TOP_DIR)/layout_image.log 2>&1
	convert $(TOP_DIR)/layout_full.png -resize 640x -colors 64 doc/images/layout.png

# IR MAPS
# Drop maps of each supply net of both levels, from the voltage files of the
# sign-off runs: a picture (white to red at the limit, black beyond) and a table of
# 25 um squares.
SIGNOFF_DIR := build/signoff_runs
IR_SLICE_DIR ?= $(SIGNOFF_DIR)/srs_slice/ir
IR_TOP_DIR ?= $(SIGNOFF_DIR)/srs_top/ir
IR_MAP_DIR := build/ir_maps
IR_MAPS := $(foreach net,VDD_MS VSS,srs_slice_$(net)) $(foreach net,VDD VDD_MS VSS,srs_top_$(net))
.PHONY: ir-maps
ir-maps: $(foreach map,$(IR_MAPS),$(IR_MAP_DIR)/$(map).png)

# Limits: the slice's share of 0.4% and the top's of 2.0%.
$(IR_MAP_DIR)/srs_slice_%.png: $(IR_SLICE_DIR)/%.voltage.csv scripts/ir_map.py
	mkdir -p $(@D)
	python3 scripts/ir_map.py $< $* 0.7 0.4 $(IR_MAP_DIR)/srs_slice_$*
	convert $(IR_MAP_DIR)/srs_slice_$*.ppm $@

# At the top, VDD_MS reaches only the slices, one point each: the map fills each
# slice's square (89.64 um) with the drop at its pins.
IR_TOP_BLOCK_UM_VDD_MS := 89.64

$(IR_MAP_DIR)/srs_top_%.png: $(IR_TOP_DIR)/%.voltage.csv scripts/ir_map.py
	mkdir -p $(@D)
	python3 scripts/ir_map.py $< $* 0.7 2.0 $(IR_MAP_DIR)/srs_top_$* $(IR_TOP_BLOCK_UM_$*)
	convert $(IR_MAP_DIR)/srs_top_$*.ppm $@

# HAND-OFF
# Everything that chip integration takes, for both levels, in one folder.
HANDOFF_DIR := build/handoff
.PHONY: handoff
handoff: slice-final slice-abstract top-final top-views ir-maps
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/srs_slice $(HANDOFF_DIR)/srs_top
	cp $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef $(SLICE_DIR)/srs_slice.lef \
	  $(SLICE_DIR)/srs_slice_slow.lib $(SLICE_DIR)/srs_slice_typical.lib $(SLICE_DIR)/srs_slice_fast.lib \
	  constraints/srs_slice_func.sdc constraints/srs_slice_shift.sdc power/srs_slice.upf $(HANDOFF_DIR)/srs_slice
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/srs_top.lef \
	  $(TOP_DIR)/srs_top_slow.lib $(TOP_DIR)/srs_top_typical.lib $(TOP_DIR)/srs_top_fast.lib \
	  constraints/srs_top_func.sdc constraints/srs_top_shift.sdc power/srs_top.upf $(HANDOFF_DIR)/srs_top
	mkdir -p $(HANDOFF_DIR)/ir_maps
	cp $(foreach map,$(IR_MAPS),$(IR_MAP_DIR)/$(map).png $(IR_MAP_DIR)/$(map).txt) $(HANDOFF_DIR)/ir_maps
	cd $(HANDOFF_DIR) && sha256sum */* > SHA256SUMS

# HAND-OFF CHECK
# Each view of the hand-off in $(1) read back by the tool that takes it, with logs in
# $(2): the router for each level, KLayout for both GDS files, and the maps and sums
# by file. Every part runs. A part fails by a FAIL line, or by stopping without one.
HANDOFF_CHECK_DIR := build/handoff_check
HANDOFF_PARTS := srs_slice srs_top gds ir_maps checksums
handoff_part = $(1) > $(2) 2>&1 || grep -q '^FAIL' $(2) || echo "FAIL $(3): see $(2)" >> $(2)
handoff_check = rm -rf $(2) && mkdir -p $(2) && \
  for level in srs_slice srs_top; do \
    $(call handoff_part,HANDOFF_DIR=$(1) HANDOFF_LEVEL=$$level HANDOFF_SIZE=$(2)/$$level.size \
      $(RUN_PNR) scripts/handoff_check.tcl,$(2)/$$level.log,$$level session); \
  done; \
  $(call handoff_part,klayout -b -r scripts/handoff_gds.py -rd handoff=$(1) \
    -rd sizes="$$(cat $(2)/*.size 2> /dev/null)",$(2)/gds.log,gds); \
  missing=; for file in $(foreach map,$(IR_MAPS),$(map).png $(map).txt); do \
    [ -s $(1)/ir_maps/$$file ] || missing="$$missing $$file"; \
  done; \
  if [ -n "$$missing" ]; then echo "FAIL ir maps: missing in $(1)/ir_maps:$$missing"; \
  else echo "PASS ir maps: $(words $(IR_MAPS)) maps"; fi > $(2)/ir_maps.log; \
  $(call handoff_part,(cd $(1) && sha256sum --quiet -c SHA256SUMS),$(2)/checksums.log,checksums); \
  grep -q '^FAIL' $(2)/checksums.log || echo "PASS checksums: SHA256SUMS" >> $(2)/checksums.log; \
  grep -h '^PASS\|^FAIL' $(foreach part,$(HANDOFF_PARTS),$(2)/$(part).log); \
  failed=$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(foreach part,$(HANDOFF_PARTS),$(2)/$(part).log) | paste -sd ,); \
  if [ -n "$$failed" ]; then echo "HANDOFF-CHECK FAIL: $$failed" | sed 's/,/, /g'; exit 1; fi; \
  echo "HANDOFF-CHECK PASS"

.PHONY: handoff-check handoff-check-bad
handoff-check handoff-check-bad: FLOW_THREADS = 2

handoff-check:
	@$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/logs)

# BAD INPUT
# A copy of the hand-off whose top abstract lacks the pin reg_ack, with its sums
# written again so that only the pin checks can see it.
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad
HANDOFF_BAD_LEF := $(HANDOFF_BAD_DIR)/views/srs_top/srs_top.lef
handoff-check-bad:
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)
	cp -rs $(abspath $(HANDOFF_DIR)) $(HANDOFF_BAD_DIR)/views
	rm $(HANDOFF_BAD_LEF) $(HANDOFF_BAD_DIR)/views/SHA256SUMS
	sed '/^  PIN reg_ack$$/,/^  END reg_ack$$/d' $(HANDOFF_DIR)/srs_top/srs_top.lef > $(HANDOFF_BAD_LEF)
	cd $(HANDOFF_BAD_DIR)/views && sha256sum */* > SHA256SUMS
	@if ($(call handoff_check,$(HANDOFF_BAD_DIR)/views,$(HANDOFF_BAD_DIR)/logs)); then \
	  echo "$@: the missing pin was not found"; exit 1; \
	fi
	grep -h '^FAIL srs_top .*reg_ack only in' $(HANDOFF_BAD_DIR)/logs/srs_top.log

# SIGN-OFF
# Both levels from a clean checkout to GDS and views, the project's own checks, the
# sign-off command at each level, slice first, and the hand-off with the IR maps of
# those runs, read back. Each run has a folder of its own. The whole runs write their
# figures to runs/signoff.csv, to be committed with the results.
.PHONY: signoff signoff-slice signoff-top own-checks
signoff: own-checks signoff-slice signoff-top
	$(MAKE) handoff
	$(MAKE) handoff-check

# The slice's power and IR at the two-invocation stream too, which draws more than
# the edge-heavy peak; its IR maps are those of that stream.
signoff-slice: slice-final slice-abstract
	$(SIGNOFF) run signoff/srs_slice.toml --record --out $(SIGNOFF_DIR)/srs_slice_peak
	$(SIGNOFF) run signoff/srs_slice.toml --only power,ir -D stream=test=two_inv --out $(SIGNOFF_DIR)/srs_slice

# The top's power and IR at the two-invocation stream too, with each slice at its
# power at that stream. The slice's run at that stream is partial, and the top takes
# no power from a partial run's report, so a configuration written here states it.
TOP_TWO_INV_TOML := $(SIGNOFF_DIR)/srs_top_two_inv.toml
signoff-top: signoff-slice top-final top-views
	$(SIGNOFF) run signoff/srs_top.toml --record --out $(SIGNOFF_DIR)/srs_top
	python3 -c 'import json, sys; power = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	  open(sys.argv[2], "w").write("include = \"signoff/srs_top.toml\"\n[power]\nmacro_mw.srs_slice = %.4f\n" % power)' \
	  $(SIGNOFF_DIR)/srs_slice/report.json $(TOP_TWO_INV_TOML)
	$(SIGNOFF) run $(TOP_TWO_INV_TOML) --only power,ir -D stream=test=two_inv --out $(SIGNOFF_DIR)/srs_top_two_inv

# The scan shift simulation, flat timing and the bench with the slices' pins on the
# netlists read the routed netlists as they stand and build nothing, so they follow
# the final stages of both levels.
own-checks: ci-targets clamp-sim reset-x-sim latency-sim arbiter-sim bench-pins-sim bump-sources-check slice-final top-final
	$(MAKE) scan-shift-sim flat-timing bench-pins-gates

# The feed points in the top's sign-off configuration must be those that the bump
# map gives for the layout being judged.
SIGNOFF_TOP_TOML ?= signoff/srs_top.toml
.PHONY: bump-sources-check
bump-sources-check: $(TOP_DIR)/bump_sources.toml
	grep '^sources\.' $(SIGNOFF_TOP_TOML) | diff - $< > /dev/null || \
	  { echo "bump sources: $(SIGNOFF_TOP_TOML) differs from $<"; exit 1; }
	@echo "bump sources: $(SIGNOFF_TOP_TOML) matches $<"
