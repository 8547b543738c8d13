# RELEASE 2.1 CHECKS
# The spare cells, the revision ties and the abstract against release 2.0's. Included after
# tests/checks.mk and tests/layout_checks.mk for the levels that carry spares. REVISION_VALUE is the
# metal revision that the final netlist must read.
REVISION_VALUE ?= 0
CHECK_DEF ?= $(LAYOUT_DIR)/final.def
SYNTH_CHECK_NETLIST ?= $(LAYOUT_NETLIST)
LEF_REFERENCE := build/ocm_lanes2/handoff/ocm.lef

.PHONY: spare_check spare_check_bad revision_trace revision_trace_bad revision_force revision_force_bad \
	handoff_lef_base handoff_lef_base_bad

# SPARE CELLS
# DEF carries no dont_touch, so the flags are listed from the final database first. As the other layout
# checks, the list names none of the layout's files as a prerequisite.
.PHONY: spare_dont_touch
spare_dont_touch:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_OUTPUT=$(CHECK_DIR)/spare_dont_touch.txt LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(LAYOUT) tests/spare_dont_touch.tcl \
		> $(CHECK_DIR)/spare_dont_touch.log 2>&1 || (tail -20 $(CHECK_DIR)/spare_dont_touch.log; exit 1)

spare_check: spare_dont_touch
	LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(PYTHON) tests/spare_check.py --def $(CHECK_DEF) \
		--dont-touch $(CHECK_DIR)/spare_dont_touch.txt

# A spare output wired into the design and a spare input left floating must both be refused.
spare_check_bad: spare_dont_touch
	@mkdir -p $(CHECK_DIR)/cases
	$(PYTHON) tests/cases/spare_wiring.py $(CHECK_DEF) $(CHECK_DIR)/cases/spare_wiring.def
	$(call expect_fail,LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(PYTHON) tests/spare_check.py \
		--def $(CHECK_DIR)/cases/spare_wiring.def --dont-touch $(CHECK_DIR)/spare_dont_touch.txt,spare_check_bad,spare open outputs)
	grep '^FAIL spare tie-offs: ' $(CHECK_DIR)/spare_check_bad.log

# REVISION TIES
# Each tie must reach its read data bit in the synthesized and in the final netlist.
revision_trace: $(CHECK_NETLIST)
	$(PYTHON) tests/revision_trace.py --netlist $(SYNTH_CHECK_NETLIST) --revision $(REVISION_VALUE)
	$(PYTHON) tests/revision_trace.py --netlist $(CHECK_NETLIST) --revision $(REVISION_VALUE)

# A copy of the final netlist with bit 3 folded to a constant must be refused.
revision_trace_bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/cases
	$(PYTHON) tests/cases/fold_revision_bit.py $(CHECK_NETLIST) 3 $(CHECK_DIR)/cases/fold_revision_bit.v
	! $(PYTHON) tests/revision_trace.py --netlist $(CHECK_DIR)/cases/fold_revision_bit.v --revision $(REVISION_VALUE)

# REVISION over the APB on the final netlist, with each tie net forced to the other value in turn.
revision_force: $(CHECK_CELLS) $(CHECK_NETLIST)
	$(PYTHON) tests/revision_force.py --netlist $(CHECK_NETLIST) --cells $(CHECK_CELLS) \
		--simulator "$(GATE_SIM)" --build $(CHECK_DIR)/revision_force --revision $(REVISION_VALUE)

# The same run must fail on the folded copy, and where it expects one bit inverted.
revision_force_bad: $(CHECK_CELLS) revision_trace_bad
	! $(PYTHON) tests/revision_force.py --netlist $(CHECK_DIR)/cases/fold_revision_bit.v --cells $(CHECK_CELLS) \
		--simulator "$(GATE_SIM)" --build $(CHECK_DIR)/revision_force_fold --revision $(REVISION_VALUE)
	! $(PYTHON) tests/revision_force.py --netlist $(CHECK_NETLIST) --cells $(CHECK_CELLS) \
		--simulator "$(GATE_SIM)" --build $(CHECK_DIR)/revision_force_invert --revision $(REVISION_VALUE) --invert-bit 5

# ABSTRACT
# The block must take release 2.0's place in the chip, so its abstract must be release 2.0's in size,
# pins and blockages. The bad case moves the first pin shape of tdi by two tracks.
$(LEF_REFERENCE):
	$(MAKE) LEVEL=ocm_lanes2 $@

handoff_lef_base: $(HANDOFF_DIR)/ocm.lef $(LEF_REFERENCE)
	$(PYTHON) flow/compare_lef.py $(LEF_REFERENCE) $(HANDOFF_DIR)/ocm.lef

handoff_lef_base_bad: $(HANDOFF_DIR)/ocm.lef $(LEF_REFERENCE)
	@mkdir -p $(HANDOFF_BAD_DIR)
	$(PYTHON) flow/compare_lef.py --move-pin tdi --output $(HANDOFF_BAD_DIR)/moved_pin.lef $(HANDOFF_DIR)/ocm.lef
	! $(PYTHON) flow/compare_lef.py $(LEF_REFERENCE) $(HANDOFF_BAD_DIR)/moved_pin.lef > $(HANDOFF_BAD_DIR)/lef.log 2>&1
	grep '^lef FAIL: pin tdi' $(HANDOFF_BAD_DIR)/lef.log
