# HAND-OFF VIEWS
# The views of the routed block for the chip, written into HANDOFF_DIR. LAYOUT, the command that runs
# a flow script, comes from tools/layout.mk.
HANDOFF_DIR := $(LAYOUT_DIR)/handoff
HANDOFF_SDC := $(LAYOUT_MODES:%=$(HANDOFF_DIR)/sdc/%.sdc)
MODEL_SDC_DIR := $(LAYOUT_DIR)/model_sdc
HANDOFF_VIEWS := $(HANDOFF_SDC) $(addprefix $(HANDOFF_DIR)/,ocm.lef ocm_ss.lib ocm_ff.lib ocm.spef ocm.v ocm_pg.v \
	scan_chains.txt ocm.gds)
HANDOFF_BAD_DIR := $(LAYOUT_DIR)/handoff_bad
PYTHON ?= python3

HANDOFF_FINAL := $(addprefix $(LAYOUT_DIR)/,final.odb final.v final.gds)

define handoff_step
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_STEP=$(1) HANDOFF_DIR=$(HANDOFF_DIR) MODEL_SDC_DIR=$(MODEL_SDC_DIR) BUILD_DIR=$(LAYOUT_DIR) \
		$(LAYOUT) flow/handoff.tcl > $(LAYOUT_DIR)/handoff_$(1).log 2>&1 || (tail -30 $(LAYOUT_DIR)/handoff_$(1).log; exit 1)
	@grep '^handoff ' $(LAYOUT_DIR)/handoff_$(1).log
endef

# CONSTRAINTS
# Each copy sources its neighbours in the same folder, so the folder reads from anywhere.
$(HANDOFF_SDC) &: flow/copy_constraints.py $(LAYOUT_SDC)
	rm -rf $(HANDOFF_DIR)/sdc
	$(PYTHON) flow/copy_constraints.py --output $(HANDOFF_DIR)/sdc $(LAYOUT_MODES:%=constraints/%.sdc)

# The timing models are written from a copy of the func constraints without set_driving_cell. Its
# slow-corner buffer on every input would be counted into every arc, at the fast corner too.
$(MODEL_SDC_DIR)/func.sdc: flow/copy_constraints.py $(LAYOUT_SDC)
	rm -rf $(MODEL_SDC_DIR)
	$(PYTHON) flow/copy_constraints.py --strip-driving-cell --output $(MODEL_SDC_DIR) constraints/func.sdc

# ABSTRACT, PARASITICS AND TIMING MODELS
$(HANDOFF_DIR)/ocm.lef $(HANDOFF_DIR)/ocm.spef &: flow/handoff.tcl $(filter %.odb,$(HANDOFF_FINAL)) $(HANDOFF_SDC) \
		$(LAYOUT_COMMON)
	$(call handoff_step,abstract)

$(HANDOFF_DIR)/ocm_%.lib: flow/handoff.tcl $(filter %.odb,$(HANDOFF_FINAL)) $(HANDOFF_DIR)/ocm.spef \
		$(MODEL_SDC_DIR)/func.sdc $(LAYOUT_COMMON)
	$(call handoff_step,$*)

# COPIES
# The finish stage writes both netlists after the chains are stitched, so final.v dates all three.
$(HANDOFF_DIR)/ocm.v $(HANDOFF_DIR)/ocm_pg.v $(HANDOFF_DIR)/scan_chains.txt &: $(filter %.v,$(HANDOFF_FINAL))
	@mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/ocm.v
	cp $(LAYOUT_DIR)/final_pg.v $(HANDOFF_DIR)/ocm_pg.v
	cp $(LAYOUT_DIR)/scan_chains.txt $(HANDOFF_DIR)/scan_chains.txt

$(HANDOFF_DIR)/ocm.gds: $(filter %.gds,$(HANDOFF_FINAL))
	@mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/final.gds $@

# CHECKS
.PHONY: handoff handoff_check handoff_check_bad
handoff: handoff_check handoff_check_bad

handoff_check: $(HANDOFF_VIEWS)
	$(call handoff_step,check)

# The check must refuse a model cut off halfway, and a netlist whose port list differs from the views.
handoff_check_bad: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)/cut $(HANDOFF_BAD_DIR)/port
	cp $(HANDOFF_DIR)/ocm.lef $(HANDOFF_DIR)/ocm_ff.lib $(HANDOFF_DIR)/ocm.v $(HANDOFF_BAD_DIR)/cut/
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/ocm_ss.lib) / 2 )) $(HANDOFF_DIR)/ocm_ss.lib \
		> $(HANDOFF_BAD_DIR)/cut/ocm_ss.lib
	! HANDOFF_STEP=check HANDOFF_DIR=$(HANDOFF_BAD_DIR)/cut BUILD_DIR=$(LAYOUT_DIR) $(LAYOUT) flow/handoff.tcl \
		> $(HANDOFF_BAD_DIR)/cut.log 2>&1
	grep 'ocm_ss.lib does not read' $(HANDOFF_BAD_DIR)/cut.log
	cp $(HANDOFF_DIR)/ocm.lef $(HANDOFF_DIR)/ocm_ss.lib $(HANDOFF_DIR)/ocm_ff.lib $(HANDOFF_BAD_DIR)/port/
	sed 's/^ input tdi;$$/ input tdi_renamed;/' $(HANDOFF_DIR)/ocm.v > $(HANDOFF_BAD_DIR)/port/ocm.v
	! HANDOFF_STEP=check HANDOFF_DIR=$(HANDOFF_BAD_DIR)/port BUILD_DIR=$(LAYOUT_DIR) $(LAYOUT) flow/handoff.tcl \
		> $(HANDOFF_BAD_DIR)/port.log 2>&1
	grep -A1 'ocm.lef, ' $(HANDOFF_BAD_DIR)/port.log | grep '^  missing: tdi_renamed$$'
