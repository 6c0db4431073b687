SLICE_DIR ?= build/srs_slice
SLICE_RTL ?= $(sort $(wildcard rtl/srs_slice*.sv))
SLICE_SDC := constraints/srs_slice_func.sdc
SLICE_COMMON := flow/common.tcl $(SLICE_SDC)

# Keeps a step's output in its log, and shows the end of the log if the step fails.
logged = > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

.PHONY: slice-synth slice-floorplan slice-place slice-abstract

slice-synth: $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-place: $(SLICE_DIR)/placed.odb
slice-abstract: $(SLICE_DIR)/srs_slice.lef $(foreach corner,slow fast typical,$(SLICE_DIR)/srs_slice_$(corner).lib)

# SYNTHESIS
$(SLICE_DIR)/synth.v: $(SLICE_RTL) $(SLICE_COMMON) tools/synth.tcl
	mkdir -p $(SLICE_DIR)
	SYNTH_TOP=srs_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) SYNTH_RESETS=rst_n \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SLICE_DIR) SYNTH_STAGES=$(SLICE_DIR)/synth_stages \
	$(RUN_SYNTH) $(call logged,$(SLICE_DIR)/synth.log)

# FLOORPLAN
$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/synth.v $(SLICE_COMMON) \
    flow/slice/floorplan.tcl flow/slice/scan_swap.tcl flow/slice/pins.tcl flow/slice/power_grid.tcl
	SLICE_DIR=$(SLICE_DIR) $(RUN_PNR) flow/slice/floorplan.tcl $(call logged,$(SLICE_DIR)/floorplan.log)

# PLACEMENT
$(SLICE_DIR)/placed.odb $(SLICE_DIR)/placed.def $(SLICE_DIR)/placed.v &: $(SLICE_DIR)/floorplan.odb $(SLICE_COMMON) \
    flow/slice/placement.tcl flow/slice/scan_stitch.tcl flow/slice/scan_check.tcl
	SLICE_DIR=$(SLICE_DIR) $(RUN_PNR) flow/slice/placement.tcl $(call logged,$(SLICE_DIR)/placement.log)

# ABSTRACT
# Each view is written in a session of its own, so that no corner's delays leak into another.
$(SLICE_DIR)/srs_slice.lef: $(SLICE_DIR)/placed.odb flow/slice/abstract.tcl
	SLICE_DIR=$(SLICE_DIR) SLICE_VIEW=lef $(RUN_PNR) flow/slice/abstract.tcl $(call logged,$(SLICE_DIR)/abstract_lef.log)

$(SLICE_DIR)/srs_slice_%.lib: $(SLICE_DIR)/placed.odb $(SLICE_COMMON) flow/slice/abstract.tcl
	SLICE_DIR=$(SLICE_DIR) SLICE_VIEW=$* $(RUN_PNR) flow/slice/abstract.tcl $(call logged,$(SLICE_DIR)/abstract_$*.log)
