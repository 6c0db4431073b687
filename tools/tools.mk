# SYNTHESIS AND LAYOUT TOOLS
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
FLOW_THREADS ?= 4

# Synthesis takes its inputs from SYNTH_* variables of the environment.
RUN_SYNTH = SYNTH_THREADS=$(FLOW_THREADS) $(SYNTH_TOOL) tools/synth.tcl

# Layout scripts are OpenROAD Tcl.
RUN_PNR = $(PNR_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Settings of the layout tool's own, sourced by the layout steps that read PNR_SETTINGS.
PNR_SETTINGS ?= tools/pnr_settings.tcl

# Every tool that the build calls, found on the PATH.
.PHONY: tools-present
tools-present:
	@for command in $(SYNTH_TOOL) $(PNR_TOOL) eqcheck poppy signoff openroad klayout verilator convert; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

# DROP ESTIMATE
# A quick static drop of the placed top per supply net, for comparing grids before
# routing (tools/ir_estimate.tcl). It needs the placed top and its bump map.
.PHONY: top-ir-estimate
top-ir-estimate: $(TOP_DIR)/placed.odb $(TOP_DIR)/bump_sources.toml
	mkdir -p $(TOP_DIR)/ir_estimate
	$(TOP_LAYOUT_ENV) ESTIMATE_DB=$(TOP_DIR)/placed.odb ESTIMATE_SOURCES=$(TOP_DIR)/bump_sources.toml \
	  ESTIMATE_DIR=$(TOP_DIR)/ir_estimate $(RUN_PNR) tools/ir_estimate.tcl > $(TOP_DIR)/ir_estimate/ir_estimate.log 2>&1
	grep -A9 "IR report" $(TOP_DIR)/ir_estimate/ir_estimate.log | grep "Net\|Percentage"
