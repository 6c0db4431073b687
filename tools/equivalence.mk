# EQUIVALENCE CHECK
SLICE_EQ_DIR ?= $(SLICE_DIR)/eqcheck
SLICE_EQ_NETLIST ?= $(SLICE_DIR)/placed.v
SLICE_EQ_REFERENCE := $(SLICE_DIR)/eqcheck/reference/srs_slice.v

.PHONY: slice-equiv

slice-equiv: $(SLICE_EQ_DIR)/equivalent

# The scan chains exist only in the layout, so the reference has no scan outputs.
$(SLICE_EQ_REFERENCE): $(SLICE_RTL)
	mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top srs_slice --remove-port scan_out --findings $(@D)/findings.txt \
	  -o $@ $(SLICE_RTL) $(call logged,$(@D)/reference.log)

# The stages that synthesis writes beside synth.v guide the search.
$(SLICE_EQ_DIR)/equivalent: $(SLICE_EQ_REFERENCE) $(SLICE_EQ_NETLIST) $(SLICE_DIR)/synth.v tools/eqcheck.sh
	rm -f $@
	EQCHECK_THREADS=$(FLOW_THREADS) tools/eqcheck.sh $(SLICE_EQ_DIR) srs_slice $(SLICE_EQ_REFERENCE) \
	  $(SLICE_EQ_NETLIST) $(SLICE_DIR)/synth_stages
	touch $@
