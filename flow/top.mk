TOP_DIR ?= build/srs_top
TOP_THREADS ?= 3
TOP_RTL ?= $(sort $(wildcard rtl/srs_top*.sv)) \
  rtl/srs_clamp.sv rtl/srs_clock_gate.sv rtl/srs_reset_sync.sv rtl/srs_sync.sv
TOP_SDC := constraints/srs_top_func.sdc
TOP_COMMON := flow/common.tcl flow/top/setup.tcl $(TOP_SDC)

# The slice comes in as a macro. Its ports are read from its RTL, its timing from the
# slow view of the placed slice once that exists, else it stays a black box.
TOP_SLICE_DIR ?= build/srs_slice
TOP_SLICE_LEF ?= $(TOP_SLICE_DIR)/srs_slice.lef
TOP_SLICE_LIB ?= $(wildcard $(TOP_SLICE_DIR)/srs_slice_slow.lib)

# Instantiated cells that synthesis and repair must leave alone: the clamp gates and
# the slice clock gate.
TOP_DONT_TOUCH := *u_clamp* *u_slice_clock_gate*

TOP_LAYOUT_ENV = TOP_DIR=$(TOP_DIR) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) \
  TOP_DONT_TOUCH="$(TOP_DONT_TOUCH)"

.PHONY: top-synth top-floorplan top-place top-channels

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/placed.odb
top-channels: $(TOP_DIR)/channels.rpt $(TOP_DIR)/congestion.png

$(TOP_DIR)/%: FLOW_THREADS = $(TOP_THREADS)

# SYNTHESIS
$(TOP_DIR)/synth.v: $(TOP_RTL) rtl/srs_slice.sv $(TOP_SLICE_LIB) $(TOP_COMMON) tools/synth.tcl
	mkdir -p $(TOP_DIR)
	SYNTH_TOP=srs_top SYNTH_FILES="$(TOP_RTL) rtl/srs_slice.sv" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_BLACKBOXES=srs_slice SYNTH_MACRO_LIBS="$(TOP_SLICE_LIB)" SYNTH_FLAVOURS="L R" \
	SYNTH_DONT_TOUCH="$(TOP_DONT_TOUCH)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_DIR) \
	$(RUN_SYNTH) > $(TOP_DIR)/synth.log 2>&1

# FLOORPLAN
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_COMMON) \
    flow/top/floorplan.tcl flow/top/outline.tcl flow/top/macros.tcl flow/top/pins.tcl \
    flow/top/power_grid.tcl
	$(TOP_LAYOUT_ENV) $(RUN_PNR) flow/top/floorplan.tcl > $(TOP_DIR)/floorplan.log 2>&1

# PLACEMENT
$(TOP_DIR)/placed.odb $(TOP_DIR)/placed.def &: $(TOP_DIR)/floorplan.odb $(TOP_COMMON) \
    flow/top/placement.tcl flow/top/outline.tcl flow/top/units.tcl
	$(TOP_LAYOUT_ENV) $(RUN_PNR) flow/top/placement.tcl > $(TOP_DIR)/placement.log 2>&1

# CHANNEL WIRES AND CONGESTION
$(TOP_DIR)/channels.rpt: $(TOP_DIR)/placed.odb $(TOP_COMMON) flow/top/channels.tcl flow/top/outline.tcl
	$(TOP_LAYOUT_ENV) $(RUN_PNR) flow/top/channels.tcl > $(TOP_DIR)/channels.log 2>&1

$(TOP_DIR)/congestion.png: $(TOP_DIR)/placed.def $(TOP_COMMON) flow/top/congestion_map.tcl
	$(TOP_LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(TOP_THREADS) \
	  -exit flow/top/congestion_map.tcl > $(TOP_DIR)/congestion_map.log 2>&1
