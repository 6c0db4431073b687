# LOAD DRAWS ON THE TOP
# The top's bench (+test=draws) on many draws of each kind of load that it knows, with the
# slices as RTL and their pins watched, on the design's RTL or on another set of files
# (HARNESS_RTL, named by HARNESS_NAME). Not in CI. The chunks of each kind run side by
# side, so run it with make -j6. The simulator keeps more than one CPU busy even with one
# thread, so every run is held to the CPUs in HARNESS_CPUS (none with HARNESS_CPUS=).
# HARNESS_PLUSARGS=+together starts all lanes of a draw in one cycle.
HARNESS_KINDS ?= every_cycle on_average column full_load named oversubscribed
HARNESS_NAME ?= rtl
HARNESS_DESIGN := designs/srs_top.json
ifndef HARNESS_RTL
HARNESS_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HARNESS_DESIGN))
endif
ifndef HARNESS_BENCH
HARNESS_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(HARNESS_DESIGN)) \
  tb/srs_tb_pins.sv
endif
HARNESS_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(HARNESS_DESIGN))
HARNESS_DRAWS ?= 1000
HARNESS_SEED ?= 11
HARNESS_CPUS ?= 0-5
HARNESS_PLUSARGS ?=
HARNESS_DIR = build/harness/$(HARNESS_NAME)

# The scoreboard's tile table holds 4,096 tiles, about 650 draws of one run.
HARNESS_CHUNK ?= 100
HARNESS_FIRSTS := $(shell seq 0 $(HARNESS_CHUNK) $$(($(HARNESS_DRAWS) - 1)))
HARNESS_RUNS := $(foreach kind,$(HARNESS_KINDS),$(addprefix harness-$(kind)-,$(HARNESS_FIRSTS)))
HARNESS_LOGS = $(patsubst harness-%,$(HARNESS_DIR)/%.log,$(HARNESS_RUNS))
HARNESS_AFFINITY = $(if $(HARNESS_CPUS),taskset -c $(HARNESS_CPUS))

.PHONY: harness harness-sources $(HARNESS_RUNS)

# A chunk's figures are known only when its run reached its last draw, and the summary
# fails unless every draw of every kind is in the logs.
harness: $(HARNESS_RUNS)
	python3 tests/harness/harness_summary.py --draws $(HARNESS_DRAWS) --kinds "$(HARNESS_KINDS)" $(HARNESS_LOGS) \
	  > $(HARNESS_DIR)/summary.txt; status=$$?; cat $(HARNESS_DIR)/summary.txt; exit $$status

# Every chunk reads one copy of the sources, taken before the first starts, so that an edit
# made during the runs reaches none of them.
HARNESS_SOURCES = $(HARNESS_DIR)/sources
HARNESS_FILES = $(addprefix $(HARNESS_SOURCES)/,$(notdir $(HARNESS_RTL) $(HARNESS_BENCH)))

harness-sources:
	test $(words $(HARNESS_FILES)) = $(words $(sort $(HARNESS_FILES))) || { echo "harness: two sources of one name"; exit 1; }
	rm -rf $(HARNESS_SOURCES)
	mkdir -p $(HARNESS_SOURCES)
	cp $(HARNESS_RTL) $(HARNESS_BENCH) $(HARNESS_SOURCES)

$(HARNESS_RUNS): SIM_THREADS = 1
$(HARNESS_RUNS): harness-%: harness-sources
	first=$(word 2,$(subst -, ,$*)); \
	  $(HARNESS_AFFINITY) $(call sim_bench,srs_tb,$(HARNESS_DIR)/$*.log,$(HARNESS_FILES) \
	    +test=draws +kind=$(word 1,$(subst -, ,$*)) +first=$$first \
	    +draws=$$(($(HARNESS_DRAWS) - first < $(HARNESS_CHUNK) ? $(HARNESS_DRAWS) - first : $(HARNESS_CHUNK))) \
	    +seed=$(HARNESS_SEED) +pins +max_errors=1000000 +period_ns=$(HARNESS_PERIOD) $(HARNESS_PLUSARGS)) \
	  || { tail -n 30 $(HARNESS_DIR)/$*.log; exit 1; }
	grep -q '^DRAWS END ' $(HARNESS_DIR)/$*.log
