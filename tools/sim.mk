# SIMULATION
SIM_TOOL ?= poppy
SIM_THREADS ?= 3
SIM_SEED ?= 1

# The clamp gates and the slice clock gate are kit cells. Files without a timescale
# take 1ns/1ps.
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Four-state run of a testbench: $(1) top, $(2) log, $(3) sources.
sim_bench = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps \
  --top $(1) $(addprefix -v ,$(SIM_CELL_MODELS)) $(3) > $(2) 2>&1

.PHONY: clamp-sim reset-x-sim

# A run passes on exit 0 with the testbench's pass line. The sources of each run are
# set in its folder under tests/.
clamp-sim:
	mkdir -p $(CLAMP_DIR)
	$(call sim_bench,srs_clamp_tb,$(CLAMP_DIR)/clamp.log,$(CLAMP_FILES)) || { tail -n 30 $(CLAMP_DIR)/clamp.log; exit 1; }
	grep '^CLAMP PASS$$' $(CLAMP_DIR)/clamp.log

reset-x-sim:
	mkdir -p $(RESET_X_DIR)
	$(call sim_bench,srs_reset_x_tb,$(RESET_X_DIR)/reset_x.log,$(RESET_X_FILES)) || { tail -n 30 $(RESET_X_DIR)/reset_x.log; exit 1; }
	grep '^RESET-X PASS$$' $(RESET_X_DIR)/reset_x.log

.PHONY: latency-sim

latency-sim:
	mkdir -p $(LATENCY_DIR)
	$(call sim_bench,srs_latency_tb,$(LATENCY_DIR)/latency.log,$(LATENCY_FILES)) || { tail -n 30 $(LATENCY_DIR)/latency.log; exit 1; }
	grep '^LATENCY PASS' $(LATENCY_DIR)/latency.log
