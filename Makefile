# Letaba-SRS build: slice and top from RTL to placement, hand-off views, checks.
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/stamps.mk
include tools/tools.mk
include flow/slice.mk
include tools/equivalence.mk
include flow/top.mk
include tools/sim.mk
include tests/clamp/clamp.mk
include tests/reset_x/reset_x.mk
include tests/latency/latency.mk

SIGNOFF ?= signoff
CI_DIR := build/ci
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TARGET_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
CHECK_TARGETS = CHECK_LEFS="$(TARGET_LEFS) $(2)" CHECK_LEVEL=$(1) CHECK_DEF=$(3) \
  openroad -no_init -no_splash -threads 1 -exit scripts/check_targets.tcl

.PHONY: all ci ci-function-slice ci-function-top ci-early-slice ci-early-top ci-targets

all: slice-abstract top-place

# CI
# The function checks of each level, the slice's flow through placement with its
# equivalence check, the early sign-off of both levels, the floorplan targets and the
# project's own four-state benches.
ci: tools-present ci-function-slice ci-function-top slice-equiv ci-early-slice ci-early-top ci-targets \
  clamp-sim reset-x-sim latency-sim

ci-function-slice:
	$(SIGNOFF) run signoff/srs_slice.toml --only lock,design,bench,mutants --out $(CI_DIR)/slice_function

ci-function-top:
	$(SIGNOFF) run signoff/srs_top.toml --only lock,design,bench,mutants --out $(CI_DIR)/top_function

ci-early-slice: $(SLICE_DIR)/placed.def
	$(SIGNOFF) run signoff/srs_slice.toml --early $< --out $(CI_DIR)/slice_early

ci-early-top: $(TOP_DIR)/placed.def
	$(SIGNOFF) run signoff/srs_top.toml --early $< --out $(CI_DIR)/top_early

ci-targets: $(SLICE_DIR)/floorplan.def $(SLICE_DIR)/placed.def $(TOP_DIR)/placed.def
	$(call CHECK_TARGETS,slice_floorplan,,$(SLICE_DIR)/floorplan.def)
	$(call CHECK_TARGETS,slice,,$(SLICE_DIR)/placed.def)
	$(call CHECK_TARGETS,top,$(TOP_SLICE_LEF),$(TOP_DIR)/placed.def)

# PICTURE
# The README's picture, drawn from the placed top and reduced to 640 pixels.
.PHONY: layout-image
layout-image: $(TOP_DIR)/placed.def $(TOP_SLICE_LEF) scripts/layout_image.tcl
	IMAGE_LEFS="$(TARGET_LEFS) $(TOP_SLICE_LEF)" IMAGE_DEF=$(TOP_DIR)/placed.def IMAGE_PNG=$(TOP_DIR)/layout_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit scripts/layout_image.tcl > $(TOP_DIR)/layout_image.log 2>&1
	convert $(TOP_DIR)/layout_full.png -resize 640x -colors 64 doc/images/layout.png
