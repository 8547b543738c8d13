# SYNTHESIS
# Included by the top Makefile: turns the RTL into build/ocm/synth/ocm.v at the slow corner.
SYNTH_DIR := build/ocm/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ocm.v

$(eval $(call content_stamp,$(SYNTH_DIR)/stamps/synth.sum,tools/synth.tcl $(RTL_FILES) $(SDC_FILES)))
$(SYNTH_NETLIST): $(SYNTH_DIR)/stamps/synth.sum | $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/record.txt tools/synth.tcl $(SYNTH_DIR) $(LANES) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR):
	mkdir -p $@
