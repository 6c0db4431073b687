TOP_DIR ?= build/srs_top
TOP_THREADS ?= 3
TOP_RTL ?= $(sort $(wildcard rtl/srs_top*.sv)) \
  rtl/srs_clamp.sv rtl/srs_clock_gate.sv rtl/srs_reset_sync.sv rtl/srs_sync.sv
TOP_SDC := constraints/srs_top_func.sdc
TOP_COMMON := flow/common.tcl flow/top/setup.tcl $(TOP_SDC) constraints/srs_top_shift.sdc

# The slice comes in as a macro: its ports from its RTL, its size and pins from its
# abstract, its timing from its view at each corner.
TOP_SLICE_DIR ?= build/srs_slice
TOP_SLICE_LEF ?= $(TOP_SLICE_DIR)/srs_slice.lef
TOP_SLICE_LIB ?= $(TOP_SLICE_DIR)/srs_slice_slow.lib
TOP_SLICE_VIEWS := $(TOP_SLICE_LEF) $(foreach corner,slow typical fast,$(TOP_SLICE_DIR)/srs_slice_$(corner).lib)

# SOURCES OF EACH STAGE
STAMP_FILES_top_synth = $(TOP_RTL) rtl/srs_slice.sv $(TOP_COMMON) tools/synth.tcl
STAMP_FILES_top_floorplan = $(TOP_COMMON) $(PNR_SETTINGS) flow/top/floorplan.tcl flow/top/outline.tcl \
  flow/top/macros.tcl flow/top/pins.tcl flow/top/power_grid.tcl flow/top/channel_feeds.tcl flow/top/scan_swap.tcl
STAMP_FILES_top_place = $(TOP_COMMON) $(PNR_SETTINGS) flow/top/placement.tcl flow/top/outline.tcl \
  flow/top/regions.tcl flow/top/units.tcl flow/top/channel_bins.tcl flow/top/scan_stitch.tcl flow/top/scan_check.tcl
STAMP_FILES_top_cts = $(TOP_COMMON) $(PNR_SETTINGS) flow/top/cts.tcl flow/top/scan_check.tcl
STAMP_FILES_top_global_route = $(TOP_COMMON) $(PNR_SETTINGS) flow/top/global_route.tcl
STAMP_FILES_top_route = $(TOP_COMMON) $(PNR_SETTINGS) flow/top/detailed_route.tcl
STAMP_FILES_top_netlist = $(TOP_COMMON) flow/top/netlist.tcl
STAMP_FILES_top_slew = $(TOP_COMMON) constraints/srs_top_shift.sdc flow/top/slew_check.tcl
STAMP_FILES_top_eco = $(TOP_COMMON) $(PNR_SETTINGS) flow/top/eco.tcl
STAMP_FILES_top_final = $(TOP_COMMON) flow/top/final.tcl
STAMP_FILES_top_gds = flow/top/gds.py
STAMP_FILES_top_channels = $(TOP_COMMON) flow/top/channels.tcl flow/top/outline.tcl
STAMP_FILES_top_congestion = $(TOP_COMMON) flow/top/congestion_map.tcl
STAMP_FILES_top_views = $(TOP_COMMON) flow/top/views.tcl
STAMP_FILES_top_bumps = flow/common.tcl scripts/bump_map.tcl

# Instantiated cells that synthesis and repair must leave alone: the clamp gates and
# the slice clock gate.
TOP_DONT_TOUCH := *u_clamp* *u_slice_clock_gate*

# PNR_SETTINGS names a script of the layout tool's own settings, if the tools
# folder gives one.
# The bump array's origin, which the bump map takes. It puts a row of sites in
# every horizontal channel.
TOP_BUMP_ORIGIN ?= 20.0 8.0

TOP_LAYOUT_ENV = TOP_DIR=$(TOP_DIR) SLICE_DIR=$(TOP_SLICE_DIR) TOP_DONT_TOUCH="$(TOP_DONT_TOUCH)" \
  PNR_SETTINGS=$(PNR_SETTINGS) TOP_BUMP_ORIGIN="$(TOP_BUMP_ORIGIN)"

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-eco top-final top-channels top-views top-bumps

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/placed.odb
top-cts: $(TOP_DIR)/cts.odb
top-global-route: $(TOP_DIR)/global_route.odb
top-route: $(TOP_DIR)/routed.odb
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/final.v
top-channels: $(TOP_DIR)/channels.rpt $(TOP_DIR)/congestion.png
top-views: $(TOP_DIR)/srs_top.lef $(foreach corner,slow typical fast,$(TOP_DIR)/srs_top_$(corner).lib)
top-bumps: $(TOP_DIR)/bump_sources.toml

$(TOP_DIR)/%: FLOW_THREADS = $(TOP_THREADS)

# SYNTHESIS
$(TOP_DIR)/synth.v: $(TOP_SLICE_LIB) $(call stamp,top_synth)
	mkdir -p $(TOP_DIR)
	SYNTH_TOP=srs_top SYNTH_FILES="$(TOP_RTL) rtl/srs_slice.sv" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_BLACKBOXES=srs_slice SYNTH_MACRO_LIBS="$(TOP_SLICE_LIB)" SYNTH_FLAVOURS="L R" \
	SYNTH_DONT_TOUCH="$(TOP_DONT_TOUCH)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_DIR) \
	$(RUN_SYNTH) > $(TOP_DIR)/synth.log 2>&1

# FLOORPLAN
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(TOP_SLICE_VIEWS) $(call stamp,top_floorplan)
	$(TOP_LAYOUT_ENV) $(RUN_PNR) flow/top/floorplan.tcl > $(TOP_DIR)/floorplan.log 2>&1

# PLACEMENT
$(TOP_DIR)/placed.odb $(TOP_DIR)/placed.def &: $(TOP_DIR)/floorplan.odb $(call stamp,top_place)
	$(TOP_LAYOUT_ENV) $(RUN_PNR) flow/top/placement.tcl > $(TOP_DIR)/placement.log 2>&1

# CLOCK TREE
$(TOP_DIR)/cts.odb: $(TOP_DIR)/placed.odb $(TOP_SLICE_VIEWS) $(call stamp,top_cts)
	$(TOP_LAYOUT_ENV) $(RUN_PNR) flow/top/cts.tcl > $(TOP_DIR)/cts.log 2>&1

# ROUTING
# The global route's log gives the tracks used beyond the routing reserve, before
# and after repair. Detailed routing is meant to start from none.
$(TOP_DIR)/global_route.odb $(TOP_DIR)/global_route.def &: $(TOP_DIR)/cts.odb $(call stamp,top_global_route)
	$(TOP_LAYOUT_ENV) $(RUN_PNR) flow/top/global_route.tcl > $(TOP_DIR)/global_route.log 2>&1

$(TOP_DIR)/routed.odb $(TOP_DIR)/routed.def &: $(TOP_DIR)/global_route.odb $(call stamp,top_route)
	$(TOP_LAYOUT_ENV) $(RUN_PNR) flow/top/detailed_route.tcl > $(TOP_DIR)/detailed_route.log 2>&1

# SLEW AT THE SIGN-OFF'S READING
# The open timer reads slew on the routed netlist and extraction as the sign-off
# does, and lists the pins near the limit for the ECO.
$(TOP_DIR)/routed.v: $(TOP_DIR)/routed.odb $(call stamp,top_netlist)
	$(TOP_LAYOUT_ENV) NETLIST_DB=$< NETLIST_OUT=$@ $(RUN_PNR) flow/top/netlist.tcl > $(TOP_DIR)/routed_netlist.log 2>&1

$(TOP_DIR)/routed_slew.rpt: $(TOP_DIR)/routed.v $(TOP_DIR)/routed.odb $(call stamp,top_slew)
	$(TOP_LAYOUT_ENV) SLEW_NETLIST=$< SLEW_PARASITICS=$(TOP_DIR)/routed.spef SLEW_REPORT=$@.new \
	  sta -no_init -no_splash -threads $(TOP_THREADS) -exit flow/top/slew_check.tcl > $(TOP_DIR)/slew_check.log 2>&1
	grep '^slew check:' $(TOP_DIR)/slew_check.log
	mv -f $@.new $@

# ECO
# The last setup misses after routing, mended by sizing on the routed database, and
# the nets near the slew limit, buffered at their drivers.
$(TOP_DIR)/eco.odb $(TOP_DIR)/eco.def &: $(TOP_DIR)/routed.odb $(TOP_DIR)/routed_slew.rpt $(call stamp,top_eco)
	$(TOP_LAYOUT_ENV) $(RUN_PNR) flow/top/eco.tcl > $(TOP_DIR)/eco.log 2>&1

# FILL, NETLIST AND PARASITICS
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: \
    $(TOP_DIR)/eco.odb $(call stamp,top_final)
	$(TOP_LAYOUT_ENV) $(RUN_PNR) flow/top/final.tcl > $(TOP_DIR)/final.log 2>&1

# GDS
# The kit's cells of both flavours are merged by name, and the slice's own GDS
# fills its abstract.
TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_SLICE_LEF)
TOP_GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_SLICE_DIR)/final.gds $(call stamp,top_gds)
	klayout -zz -r flow/top/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(TOP_GDS_CELLS)" -rd slice_gds=$(TOP_SLICE_DIR)/final.gds \
	  -rd def_file=$< -rd out=$@ > $(TOP_DIR)/gds.log 2>&1

# CHANNEL WIRES AND CONGESTION
# Both read the final placement and its global routes.
$(TOP_DIR)/channels.rpt: $(TOP_DIR)/global_route.odb $(call stamp,top_channels)
	$(TOP_LAYOUT_ENV) $(RUN_PNR) flow/top/channels.tcl > $(TOP_DIR)/channels.log 2>&1

$(TOP_DIR)/congestion.png: $(TOP_DIR)/global_route.def $(call stamp,top_congestion)
	$(TOP_LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(TOP_THREADS) \
	  -exit flow/top/congestion_map.tcl > $(TOP_DIR)/congestion_map.log 2>&1

# HAND-OFF VIEWS
# The abstract, and a timing view for each corner in a session of its own.
$(TOP_DIR)/srs_top.lef: $(TOP_DIR)/final.odb $(call stamp,top_views)
	$(TOP_LAYOUT_ENV) TOP_VIEW=lef $(RUN_PNR) flow/top/views.tcl $(call logged,$(TOP_DIR)/views_lef.log)

$(TOP_DIR)/srs_top_%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(call stamp,top_views)
	$(TOP_LAYOUT_ENV) TOP_VIEW=$* $(RUN_PNR) flow/top/views.tcl $(call logged,$(TOP_DIR)/views_$*.log)

# BUMP MAP
# Sites and feed points per supply net, from the placed top with its grid. The
# search still reports the best origin of each kind, but the sites are those of
# the origin that the grid's straps are drawn for.
$(TOP_DIR)/bump_sources.toml: $(TOP_DIR)/placed.def $(TOP_SLICE_LEF) $(call stamp,top_bumps)
	BUMP_ORIGIN="$(TOP_BUMP_ORIGIN)" BUMP_DEF=$< BUMP_SLICE_LEF=$(TOP_SLICE_LEF) BUMP_DIR=build/bump BUMP_SOURCES=$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/bump_map.tcl $(call logged,$(TOP_DIR)/bump_map.log)
