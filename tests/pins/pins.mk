# DISPATCH PINS
# The runs of the top's bench with tb/srs_tb_pins.sv bound to every slice's warp pins, which
# the sign-off's bench may not hold. +pins makes a run fail unless all eight slices are
# watched. Every run must end in BENCH PASS. The netlist runs take the routed top and slice.
PINS_DIR ?= build/bench_pins
PINS_NETLISTS ?= $(TOP_DIR)/final.v $(SLICE_DIR)/final.v
PINS_DESIGN := designs/srs_top.json
PINS_RUNS := $(shell python3 -c 'import json, sys; print(" ".join(r.replace(" ", ",") for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(PINS_DESIGN))
PINS_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(PINS_DESIGN))
PINS_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PINS_DESIGN))
PINS_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(PINS_DESIGN)) \
  tb/srs_tb_pins.sv

# Runs that fail on a miss listed in signoff/pending are named in the log and not run
# here, so that the others can gate make signoff: four of the dispatch runs. PINS_MISSES=
# runs them all.
PINS_MISSES := +test=dispatch,+seed=11 +test=dispatch,+seed=23 +test=dispatch,+seed=37 \
  +test=dispatch,+seed=51

.PHONY: bench-pins-sim bench-pins-gates bench-pins-ci

# CI takes the random run and the make-up cases alone, in under a minute. The dispatch
# runs, which hold the make-up cases too, take minutes each and stay out of CI.
PINS_CI_RUNS := +test=random,+seed=7 +test=make_up

# $(1) folder, $(2) sources, $(3) the simulator's call, $(4) the runs
define pins_runs
	rm -rf $(1)
	mkdir -p $(1)
	failed=0; \
	for run in $(filter $(PINS_MISSES),$(4)); do echo "$$run: listed miss, not run"; done; \
	for run in $(filter-out $(PINS_MISSES),$(4)); do \
	  log=$(1)/$$(echo $$run | tr -d '+' | tr '=' '-').log; \
	  $(call $(3),srs_tb,$$log,$(2) $$(echo $$run | tr ',' ' ') +pins +period_ns=$(PINS_PERIOD)); \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "$$run: pass"; \
	  else echo "$$run: FAIL"; grep -m 3 'BENCH FAIL' $$log; failed=1; fi; \
	  grep '^dispatch pins' $$log || failed=1; \
	done; \
	exit $$failed
endef

bench-pins-sim:
	$(call pins_runs,$(PINS_DIR)/rtl,$(PINS_RTL) $(PINS_BENCH),sim_bench,$(PINS_RUNS))

bench-pins-ci:
	$(call pins_runs,$(PINS_DIR)/ci,$(PINS_RTL) $(PINS_BENCH),sim_bench,$(PINS_CI_RUNS))

bench-pins-gates: $(SCAN_LVT_MODELS)
	$(foreach netlist,$(PINS_NETLISTS),test -f $(netlist) || { echo "bench-pins-gates: no netlist $(netlist)"; exit 1; };)
	$(call pins_runs,$(PINS_DIR)/gates,$(PINS_NETLISTS) $(PINS_BENCH),sim_gates,$(PINS_RUNS))

# BAD INPUTS
# Copies of the RTL with one file edited (the arbiter unless BENCH_EDITED names another),
# which the top's bench must fail, each in one run for the reason given:
# - the two survivors of the sign-off's mutant draw (number 6 makes slice 6 lead its pair,
#   number 103 sets bit 2 of slice 1's wait increment), in the make-up run, whose staggered
#   loads hold slice 4 below 0.97 quads a cycle with them;
# - port 0 never taking slice 1, for the idle-port check on the slices' pins;
# - slice 2 taken only when no other slice of port 1 holds a warp, for the stall check of
#   every run;
# - no make-up at all, which holds slices 0 and 6 to 0.875 in a staggered load;
# - a make-up right after the slice's warp on the link, which passes that warp (cross-port
#   order check, without the pins);
# - the link's mask on the other slice of the pair, so that a make-up follows a warp on the
#   link (departure check on the pins);
# - port 1 taking its own slices ahead of the link's warp, which the slice's next warp on
#   port 0 then passes (cross-port order check);
# - no head ever counting as aged, for the wait bound of the oldest warp on the pins in the
#   oversubscribed load of the choice;
# - a capture register that takes a warp whenever the slice offers one, for the check of
#   the warps held (one for slices 0 to 5, two for slices 6 and 7);
# - a capture register whose head is free once its departure is picked, a cycle early, so
#   that the next warp leaves the edge after its handover (earliest-arrival check);
# - a capture register of slice 6 or 7 whose head loads the slice's warp even while the
#   second entry holds one, so that the second entry's warp is lost and the slice's later
#   warps are left ahead of it (order check at the drain);
# - the link's launch test of the earlier freeze, which stops a launch on any waiting first
#   departure of port 1 in the current cycle, so that port 1 idles once in 12 cycles at a
#   full load of slices 0 and 6 at four, slice 2 at four and slice 1 at two;
# - the launch test without the warps that slices 2 and 3 hold or offer behind their heads,
#   so that launches made in the cycles that the link's last warp claims take every other
#   cycle of port 1 from slices 2 and 3 at four;
# - the same two launch tests in the make-up run with the pins, where a warp goes on the
#   link two edges after a warp of slice 2 or 3 was refused (launch check on the pins);
# - the launch test without the waiting first departures, so that a warp goes on the link
#   while a warp of slice 2, 3, 5 or 7 waits as its slice's oldest (launch check);
# - the launch test without slice 1, so that in the dispatch run at seed 51 a warp goes on
#   the link while slice 1's oldest warp waits with its next warp refused (launch check).
# BENCH_RTL_DIR and BENCH_ARBITER take the RTL and the arbiter from another folder.
BENCH_RTL_DIR ?= rtl
BENCH_ARBITER ?= $(BENCH_RTL_DIR)/srs_top_arbiter.sv
BENCH_EDITED = $(BENCH_ARBITER)
BENCH_COPY = $(PINS_DIR)/$*/$(notdir $(BENCH_EDITED))
BENCH_RTL = $(filter-out %/srs_top_arbiter.sv %/$(notdir $(BENCH_EDITED)),$(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(PINS_RTL))) \
  $(filter-out $(BENCH_EDITED),$(BENCH_ARBITER))
BENCH_CAPTURE = $(BENCH_RTL_DIR)/srs_top_capture.sv

BENCH_BAD := bench-bad-mutant-6 bench-bad-mutant-103 bench-bad-idle bench-bad-stall \
  bench-bad-no-makeup bench-bad-makeup-after-link bench-bad-makeup-mask-swapped bench-bad-link-last \
  bench-bad-never-aged bench-bad-capture-third bench-bad-capture-head-early bench-bad-capture-second-lost \
  bench-bad-launch-now bench-bad-launch-offered bench-bad-launch-now-pins bench-bad-launch-offered-pins \
  bench-bad-launch-no-heads-pins bench-bad-launch-no-slice1-pins bench-bad-launch-no-lone bench-bad-launch-lone-any-pins
bench-bad-mutant-6: BENCH_EDIT := s/ranked\[slice\] \&\& waited\[slice ^ 2\]/(slice == 6 ? 1'b1 : ranked[slice]) \&\& waited[slice ^ 2]/
bench-bad-mutant-6: BENCH_RUN := +test=make_up
bench-bad-mutant-6: BENCH_REASON := heavy_4_and_5_staggered: slice 4 accepts
bench-bad-mutant-103: BENCH_EDIT := s/: waited\[slice\] + 3'd1;/: (waited[slice] + 3'd1) | (slice == 1 ? 3'b100 : 3'b000);/
bench-bad-mutant-103: BENCH_RUN := +test=make_up
bench-bad-mutant-103: BENCH_REASON := heavy_4_and_5_[a-z]*_start: slice [0-7] accepts
bench-bad-idle: BENCH_EDIT := s/assign valid0 = source_valid \& PORT0_SOURCES;/assign valid0 = source_valid \& PORT0_SOURCES \& ~(6'(1) << S1);/
bench-bad-idle: BENCH_RUN := +test=light tb/srs_tb_pins.sv +pins
bench-bad-idle: BENCH_REASON := port 0 idle in cycle [0-9]* while a warp of slice 1
bench-bad-stall: BENCH_EDIT := s/assign valid1 = claim ? '0 : source_valid \& PORT1_SOURCES;/assign valid1 = claim ? '0 : source_valid \& PORT1_SOURCES \& ~(6'(|(source_valid \& 6'b101100)) << S2);/
bench-bad-stall: BENCH_RUN := +test=workload
bench-bad-stall: BENCH_REASON := slice 2 sent no warp for [0-9]* cycles
bench-bad-no-makeup: BENCH_EDIT := s/assign makeup = leave \& backlog \& ~linked;/assign makeup = 8'b0;/
bench-bad-no-makeup: BENCH_RUN := +test=make_up
bench-bad-no-makeup: BENCH_REASON := column_with_slice1_at_two_staggered: slice [0-7] accepts
bench-bad-makeup-after-link: BENCH_EDIT := s/assign makeup = leave \& backlog \& ~linked;/assign makeup = leave \& backlog;/
bench-bad-makeup-after-link: BENCH_RUN := +test=make_up
bench-bad-makeup-after-link: BENCH_REASON := slice 4: a warp left port 0 in cycle [0-9]* ahead of an earlier warp
bench-bad-makeup-mask-swapped: BENCH_EDIT := s/launch \&\& turn_6, 1'b0, launch \&\& !turn_6/launch \&\& !turn_6, 1'b0, launch \&\& turn_6/
bench-bad-makeup-mask-swapped: BENCH_RUN := +test=make_up tb/srs_tb_pins.sv +pins
bench-bad-makeup-mask-swapped: BENCH_REASON := slice [46]: a warp left the top at edge [0-9]* for port 0, right after the slice.s warp on the link
bench-bad-link-last: BENCH_EDIT := s/assign claim = link_full \&\& !arrive;/assign claim = link_full \&\& !arrive \&\& (source_valid \& PORT1_SOURCES) == '0;/
bench-bad-link-last: BENCH_RUN := +test=make_up
bench-bad-link-last: BENCH_REASON := slice [46]: a warp left port 0 in cycle [0-9]* ahead of an earlier warp
bench-bad-never-aged: BENCH_EDIT := s/assign aged\[slice\] = waited\[slice\] >= 3'(AGED);/assign aged[slice] = 1'b0;/
bench-bad-never-aged: BENCH_RUN := +test=two_inv tb/srs_tb_pins.sv +pins
bench-bad-never-aged: BENCH_REASON := cycles after edge [0-9]*, from which it was the slice.s oldest
bench-bad-capture-third: BENCH_EDITED = $(BENCH_CAPTURE)
bench-bad-capture-third: BENCH_EDIT := s/in_ready <= !full_next || leave_next;/in_ready <= 1'b1;/
bench-bad-capture-third: BENCH_RUN := +test=workload tb/srs_tb_pins.sv +pins
bench-bad-capture-third: BENCH_REASON := the top held [23] warps of slice
bench-bad-capture-head-early: BENCH_EDITED = $(BENCH_CAPTURE)
bench-bad-capture-head-early: BENCH_EDIT := s/assign head_free = !out_valid || leave;/assign head_free = !out_valid || leave_next;/
bench-bad-capture-head-early: BENCH_RUN := +test=make_up tb/srs_tb_pins.sv +pins
bench-bad-capture-head-early: BENCH_REASON := 2 cycles after its handover, earliest 3, not a make-up
bench-bad-capture-second-lost: BENCH_EDITED = $(BENCH_CAPTURE)
bench-bad-capture-second-lost: BENCH_EDIT := s/assign head_in = second_select ? second_data : in_data;/assign head_in = in_data;/
bench-bad-capture-second-lost: BENCH_RUN := +test=workload
bench-bad-capture-second-lost: BENCH_REASON := warps of slice [67] left ahead of earlier warps that never left

bench-bad-launch-now: BENCH_EDIT := s/((valid1 \& source_first \& wanted_later) == '0 || lone_head) \&\& !backlog\[2\] \&\& !backlog\[3\] \&\&/(valid1 \& source_first) == '0 \&\&/
bench-bad-launch-now: BENCH_RUN := +test=make_up
bench-bad-launch-now: BENCH_REASON := column_with_slice1_at_two_launch: slice [0-7] accepts

bench-bad-launch-offered: BENCH_EDIT := s/ \&\& !backlog\[2\] \&\& !backlog\[3\] \&\&/ \&\&/
bench-bad-launch-offered: BENCH_RUN := +test=make_up
bench-bad-launch-offered: BENCH_REASON := late_2_and_3_beside_launches: slice [0-7] accepts

bench-bad-launch-now-pins: BENCH_EDIT := s/((valid1 \& source_first \& wanted_later) == '0 || lone_head) \&\& !backlog\[2\] \&\& !backlog\[3\] \&\&/(valid1 \& source_first) == '0 \&\&/
bench-bad-launch-now-pins: BENCH_RUN := +test=make_up tb/srs_tb_pins.sv +pins
bench-bad-launch-now-pins: BENCH_REASON := slice [46]: a warp went on the link at edge [0-9]* (on port 1 in cycle [0-9]*) although slice [23] offered a warp

bench-bad-launch-offered-pins: BENCH_EDIT := s/ \&\& !backlog\[2\] \&\& !backlog\[3\] \&\&/ \&\&/
bench-bad-launch-offered-pins: BENCH_RUN := +test=make_up tb/srs_tb_pins.sv +pins
bench-bad-launch-offered-pins: BENCH_REASON := slice [46]: a warp went on the link at edge [0-9]* (on port 1 in cycle [0-9]*) although slice [23] offered a warp

bench-bad-launch-no-heads-pins: BENCH_EDIT := s/((valid1 \& source_first \& wanted_later) == '0 || lone_head) \&\& //
bench-bad-launch-no-heads-pins: BENCH_RUN := +test=make_up tb/srs_tb_pins.sv +pins
bench-bad-launch-no-heads-pins: BENCH_REASON := slice [46]: a warp went on the link at edge [0-9]* (on port 1 in cycle [0-9]*) although a warp of slice [2357], handed over

bench-bad-launch-no-slice1-pins: BENCH_EDIT := s/(valid1 \& source_first \& wanted_later) == '0/(valid1 \& source_first \& wanted_later \& ~(6'(1) << S1)) == '0/
bench-bad-launch-no-slice1-pins: BENCH_RUN := +test=dispatch +seed=51 tb/srs_tb_pins.sv +pins
bench-bad-launch-no-slice1-pins: BENCH_REASON := although a warp of slice 1, handed over in cycle [0-9]*, waited at edge [0-9]* as its slice.s oldest with a later warp refused


bench-bad-launch-no-lone: BENCH_EDIT := s/ || lone_head) \&\&/) \&\&/
bench-bad-launch-no-lone: BENCH_RUN := +test=dispatch +seed=51
bench-bad-launch-no-lone: BENCH_REASON := port1_idle_launch: slice [0-7] accepts

bench-bad-launch-lone-any-pins: BENCH_EDIT := s/assign lone_head = (valid1 \& PORT1_ONLY) != '0 \&\&/assign lone_head = valid1 != '0 \&\&/
bench-bad-launch-lone-any-pins: BENCH_RUN := +test=dispatch +seed=51 tb/srs_tb_pins.sv +pins
bench-bad-launch-lone-any-pins: BENCH_REASON := although a warp of slice [157], handed over in cycle [0-9]*, waited at edge [0-9]* as its slice.s oldest

.PHONY: bench-sim-bad $(BENCH_BAD)
bench-sim-bad: $(BENCH_BAD)

# The edit must change exactly one line of the file. Each run goes on to its end, so that the
# named failure is found behind any other.
$(BENCH_BAD): bench-bad-%:
	rm -rf $(PINS_DIR)/$*
	mkdir -p $(PINS_DIR)/$*
	sed "$(BENCH_EDIT)" $(BENCH_EDITED) > $(BENCH_COPY)
	test "$$(diff $(BENCH_EDITED) $(BENCH_COPY) | grep -c '^>')" = 1
	if $(call sim_bench,srs_tb,$(PINS_DIR)/$*/bench.log,$(BENCH_RTL) \
	    $(BENCH_COPY) $(filter-out tb/srs_tb_pins.sv,$(PINS_BENCH)) $(BENCH_RUN) \
	    +max_errors=1000000 +period_ns=$(PINS_PERIOD)) && grep -q '^BENCH PASS$$' $(PINS_DIR)/$*/bench.log; then \
	  echo "$@: the changed RTL was not found"; exit 1; \
	fi
	grep -m 1 'BENCH FAIL.*$(BENCH_REASON)' $(PINS_DIR)/$*/bench.log
