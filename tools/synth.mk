# SYNTHESIS
# Included by the top Makefile: turns the RTL into build/ocm/synth/ocm.v at the slow corner.
SYNTH_DIR := build/ocm/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ocm.v

# $(1) output folder, $(2) the top's LANES, $(3) RTL files in order
define synthesize
	@mkdir -p $(1)
	gatesyn --run-record $(1)/record.txt tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(1)/synth.log
endef

$(eval $(call content_stamp,$(SYNTH_DIR)/stamps/synth.sum,tools/synth.tcl $(RTL_FILES) $(SDC_FILES)))
$(SYNTH_NETLIST): $(SYNTH_DIR)/stamps/synth.sum
	$(call synthesize,$(SYNTH_DIR),$(LANES),$(RTL_FILES))
