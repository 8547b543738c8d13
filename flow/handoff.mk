# HAND-OFF VIEWS
# The views of the routed block for the chip, written into HANDOFF_DIR. LAYOUT, the command that runs
# a flow script, comes from tools/layout.mk. The IR reports take the outputs of the sign-off's whole
# run in SIGNOFF_DIR and of the own shift IR check in SHIFT_IR_DIR, which make signoff runs first.
HANDOFF_DIR := $(LAYOUT_DIR)/handoff
HANDOFF_WORK := $(LAYOUT_DIR)/handoff_work
HANDOFF_BAD_DIR := $(LAYOUT_DIR)/handoff_bad
MODEL_SDC_DIR := $(LAYOUT_DIR)/model_sdc
SIGNOFF_DIR ?= build/signoff/ocm
CHECK_DIR ?= build/ocm/checks
SHIFT_IR_DIR ?= $(CHECK_DIR)/ir
PYTHON ?= python3

HANDOFF_CORNERS := ss ff
HANDOFF_SCENES := $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_TIMING := $(HANDOFF_SCENES:%=$(HANDOFF_DIR)/timing/%.rpt)
HANDOFF_SDC := $(HANDOFF_SCENES:%=$(HANDOFF_DIR)/sdc/%.sdc)
HANDOFF_RECORDS := $(foreach kind,constraints max.end min.end slack,$(HANDOFF_SCENES:%=$(HANDOFF_WORK)/%.$(kind)))
HANDOFF_IR := $(addprefix $(HANDOFF_DIR)/ir/,full_load.rpt shift.rpt)
HANDOFF_SCAN := $(addprefix $(HANDOFF_DIR)/scan/,chains.rpt chain_order.csv)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,ocm.lef ocm_ss.lib ocm_ff.lib ocm.spef ocm.v ocm_pg.v scan_chains.txt \
	ocm.gds ocm.odb ocm.def timing/summary.rpt) $(HANDOFF_TIMING) $(HANDOFF_SDC) $(HANDOFF_IR) $(HANDOFF_SCAN)

HANDOFF_FINAL := $(addprefix $(LAYOUT_DIR)/,final.odb final.v final.gds)

# $(1) step, $(2) log name, $(3) further settings
define handoff_run
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_STEP=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) MODEL_SDC_DIR=$(MODEL_SDC_DIR) \
		BUILD_DIR=$(LAYOUT_DIR) $(3) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
		|| (tail -30 $(HANDOFF_WORK)/$(2).log; exit 1)
	@grep '^handoff ' $(HANDOFF_WORK)/$(2).log
endef
handoff_step = $(call handoff_run,$(1),handoff_$(1))

# MODEL CONSTRAINTS
# The timing models are written from a copy of the func constraints without set_driving_cell. Its
# slow-corner buffer on every input would be counted into every arc, at the fast corner too.
$(eval $(call content_stamp,$(STAMP_DIR)/model_sdc.sum,flow/copy_constraints.py $(LAYOUT_SDC)))
$(MODEL_SDC_DIR)/func.sdc: $(STAMP_DIR)/model_sdc.sum
	rm -rf $(MODEL_SDC_DIR)
	$(PYTHON) flow/copy_constraints.py --strip-driving-cell --output $(MODEL_SDC_DIR) constraints/func.sdc

# ABSTRACT, PARASITICS AND TIMING MODELS
$(eval $(call content_stamp,$(STAMP_DIR)/handoff.sum,flow/handoff.tcl $(LAYOUT_COMMON)))
$(HANDOFF_DIR)/ocm.lef $(HANDOFF_DIR)/ocm.spef &: $(STAMP_DIR)/handoff.sum $(filter %.odb,$(HANDOFF_FINAL))
	$(call handoff_step,abstract)

$(HANDOFF_DIR)/ocm_%.lib: $(STAMP_DIR)/handoff.sum $(filter %.odb,$(HANDOFF_FINAL)) $(HANDOFF_DIR)/ocm.spef \
		$(MODEL_SDC_DIR)/func.sdc
	$(call handoff_step,$*)

# MODE TIMING AND CONSTRAINTS
# One session for each mode and corner gives the reports and the written SDC, and for the checks the
# record of the mode's own constraints, the slack of every end point and the worst slack of each group.
$(eval $(call content_stamp,$(STAMP_DIR)/handoff_timing.sum,flow/handoff.tcl flow/sdc_record.tcl $(LAYOUT_COMMON) \
	$(LAYOUT_SDC)))
$(HANDOFF_DIR)/timing/%.rpt $(HANDOFF_DIR)/sdc/%.sdc $(HANDOFF_WORK)/%.constraints $(HANDOFF_WORK)/%.max.end \
		$(HANDOFF_WORK)/%.min.end $(HANDOFF_WORK)/%.slack: $(STAMP_DIR)/handoff_timing.sum \
		$(filter %.odb,$(HANDOFF_FINAL)) $(HANDOFF_DIR)/ocm.spef
	$(call handoff_run,timing,timing_$*,HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)))

$(eval $(call content_stamp,$(STAMP_DIR)/handoff_summary.sum,flow/timing_summary.py))
$(HANDOFF_DIR)/timing/summary.rpt: $(STAMP_DIR)/handoff_summary.sum $(filter %.slack,$(HANDOFF_RECORDS))
	$(PYTHON) flow/timing_summary.py --work $(HANDOFF_WORK) --modes $(LAYOUT_MODES) --corners $(HANDOFF_CORNERS) --output $@

# IR DROP
# The full-load run is not repeated here: its outputs come from the sign-off's whole run, which make
# signoff runs before the own checks, and a missing one stops make. The shift outputs are shift_ir's,
# which the report waits for at any -j. The report refuses outputs of another layout.
$(SIGNOFF_DIR)/%:
	@echo "handoff: $@ is missing; the sign-off's whole run writes it"; exit 1

SHIFT_IR_FILES := $(addprefix $(SHIFT_IR_DIR)/,shift.log shift_power.log scan_shift.log shift.VDD.voltage.csv \
	shift.VSS.voltage.csv shift.VDD.vsrc shift.VSS.vsrc)
$(SHIFT_IR_FILES): shift_ir ;

$(eval $(call content_stamp,$(STAMP_DIR)/handoff_ir.sum,flow/ir_report.py signoff/$(LEVEL).toml signoff/ocm.limits.toml))
$(HANDOFF_DIR)/ir/full_load.rpt: $(STAMP_DIR)/handoff_ir.sum $(HANDOFF_DIR)/ocm_pg.v $(HANDOFF_DIR)/ocm.def \
		$(addprefix $(SIGNOFF_DIR)/,report.json ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv)
	$(PYTHON) flow/ir_report.py --case full_load --netlist $(HANDOFF_DIR)/ocm_pg.v --def $(HANDOFF_DIR)/ocm.def \
		--rail VDD $(SIGNOFF_DIR)/ir/VDD.log $(SIGNOFF_DIR)/ir/VDD.voltage.csv \
		--rail VSS $(SIGNOFF_DIR)/ir/VSS.log $(SIGNOFF_DIR)/ir/VSS.voltage.csv \
		--signoff-report $(SIGNOFF_DIR)/report.json --signoff-config signoff/$(LEVEL).toml \
		--supply $(IR_SUPPLY_V) --limit-pct $(IR_LIMIT_PCT) --limit-scale $(IR_SCALE) --output $(HANDOFF_DIR)/ir

$(HANDOFF_DIR)/ir/shift.rpt: $(STAMP_DIR)/handoff_ir.sum $(HANDOFF_DIR)/ocm_pg.v $(HANDOFF_DIR)/ocm.def $(SHIFT_IR_FILES)
	$(PYTHON) flow/ir_report.py --case shift --netlist $(HANDOFF_DIR)/ocm_pg.v --def $(HANDOFF_DIR)/ocm.def \
		--rail VDD $(SHIFT_IR_DIR)/shift.log $(SHIFT_IR_DIR)/shift.VDD.voltage.csv \
		--rail VSS $(SHIFT_IR_DIR)/shift.log $(SHIFT_IR_DIR)/shift.VSS.voltage.csv \
		--shift-log $(SHIFT_IR_DIR)/shift.log --power-log $(SHIFT_IR_DIR)/shift_power.log \
		--scan-log $(SHIFT_IR_DIR)/scan_shift.log \
		--sources VDD $(SHIFT_IR_DIR)/shift.VDD.vsrc --sources VSS $(SHIFT_IR_DIR)/shift.VSS.vsrc \
		--supply $(IR_SUPPLY_V) --limit-pct $(IR_LIMIT_PCT) --limit-scale $(IR_SCALE) --output $(HANDOFF_DIR)/ir

# SCAN CHAINS
# The report is written only when every chain element is driven by the one before it.
$(eval $(call content_stamp,$(STAMP_DIR)/handoff_scan.sum,flow/scan_report.py))
$(HANDOFF_SCAN) &: $(STAMP_DIR)/handoff_scan.sum $(HANDOFF_DIR)/ocm.v $(HANDOFF_DIR)/scan_chains.txt \
		$(HANDOFF_DIR)/sdc/shift_ss.sdc
	$(PYTHON) flow/scan_report.py --netlist $(HANDOFF_DIR)/ocm.v --chains $(HANDOFF_DIR)/scan_chains.txt \
		--shift-sdc $(HANDOFF_DIR)/sdc/shift_ss.sdc --output $(HANDOFF_DIR)/scan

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

# The finish stage writes the database and the DEF together.
$(HANDOFF_DIR)/ocm.odb $(HANDOFF_DIR)/ocm.def &: $(filter %.odb,$(HANDOFF_FINAL))
	@mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/ocm.odb
	cp $(LAYOUT_DIR)/final.def $(HANDOFF_DIR)/ocm.def

# CHECKS
.PHONY: handoff handoff_check handoff_check_bad handoff_sdc handoff_sdc_bad handoff_scan_bad
handoff: handoff_check handoff_check_bad handoff_sdc handoff_sdc_bad handoff_scan_bad

handoff_check: $(HANDOFF_VIEWS)
	$(call handoff_step,check)

# The check must refuse a model cut off halfway, and a netlist whose port list differs from the views.
handoff_check_bad: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_BAD_DIR)/cut $(HANDOFF_BAD_DIR)/port && mkdir -p $(HANDOFF_BAD_DIR)/cut $(HANDOFF_BAD_DIR)/port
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

# Each written SDC reads back beside the netlist and one corner's libraries alone, and sets what the
# mode's own constraints set. On the layout it times no end point more leniently than they do.
handoff_sdc: $(HANDOFF_SDC) $(HANDOFF_RECORDS) $(HANDOFF_DIR)/ocm.v $(HANDOFF_DIR)/ocm.spef
	@status=0; for scene in $(HANDOFF_SCENES); do \
		HANDOFF_STEP=sdc HANDOFF_SDC=$$scene HANDOFF_RECORD=$(HANDOFF_WORK)/$$scene.constraints \
			HANDOFF_DIR=$(HANDOFF_DIR) BUILD_DIR=$(LAYOUT_DIR) $(LAYOUT) flow/handoff.tcl \
			> $(HANDOFF_WORK)/sdc_$$scene.log 2>&1 || status=1; \
		HANDOFF_STEP=replay HANDOFF_SDC=$$scene HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DIR=$(HANDOFF_DIR) \
			BUILD_DIR=$(LAYOUT_DIR) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/replay_$$scene.log 2>&1 || status=1; \
		for log in sdc replay; do grep -A11 '^handoff ' $(HANDOFF_WORK)/$${log}_$$scene.log \
			|| tail -5 $(HANDOFF_WORK)/$${log}_$$scene.log; done; \
	done; exit $$status

# Both checks must refuse a func SDC at SS with the late input delay of desc_ready 10 ps early, and
# one without the bound on trst_n.
HANDOFF_SDC_BAD_CASES := early_input no_trst_bound
handoff_sdc_bad: $(HANDOFF_DIR)/sdc/func_ss.sdc $(filter $(HANDOFF_WORK)/func_ss.%,$(HANDOFF_RECORDS)) \
		$(HANDOFF_DIR)/ocm.v $(HANDOFF_DIR)/ocm.spef
	rm -rf $(HANDOFF_SDC_BAD_CASES:%=$(HANDOFF_BAD_DIR)/%)
	for case in $(HANDOFF_SDC_BAD_CASES); do mkdir -p $(HANDOFF_BAD_DIR)/$$case/sdc && \
		ln -s $(abspath $(HANDOFF_DIR)/ocm.v) $(abspath $(HANDOFF_DIR)/ocm.spef) $(HANDOFF_BAD_DIR)/$$case/; done
	$(PYTHON) tests/cases/edit_sdc.py $(HANDOFF_DIR)/sdc/func_ss.sdc $(HANDOFF_BAD_DIR)/early_input/sdc/func_ss.sdc \
		--move-input desc_ready max -10
	$(PYTHON) tests/cases/edit_sdc.py $(HANDOFF_DIR)/sdc/func_ss.sdc $(HANDOFF_BAD_DIR)/no_trst_bound/sdc/func_ss.sdc \
		--drop '^set_max_delay -ignore_clock_latency -from \[get_ports \{trst_n\}\] '
	for case in $(HANDOFF_SDC_BAD_CASES); do \
		! HANDOFF_STEP=sdc HANDOFF_SDC=func_ss HANDOFF_RECORD=$(HANDOFF_WORK)/func_ss.constraints \
			HANDOFF_DIR=$(HANDOFF_BAD_DIR)/$$case BUILD_DIR=$(LAYOUT_DIR) $(LAYOUT) flow/handoff.tcl \
			> $(HANDOFF_BAD_DIR)/$$case/sdc.log 2>&1 || exit 1; \
		! HANDOFF_STEP=replay HANDOFF_SDC=func_ss HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DIR=$(HANDOFF_BAD_DIR)/$$case \
			BUILD_DIR=$(LAYOUT_DIR) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_BAD_DIR)/$$case/replay.log 2>&1 || exit 1; \
	done
	grep '^  differs: input_delay port:desc_ready clock:clk edge=rise \(rise\|fall\) max: ' \
		$(HANDOFF_BAD_DIR)/early_input/sdc.log
	grep '^  more lenient: max clk, ' $(HANDOFF_BAD_DIR)/early_input/replay.log
	grep '^  missing: max_delay from=port:trst_n to=\* ignore_clock_latency$$' $(HANDOFF_BAD_DIR)/no_trst_bound/sdc.log
	grep '^  missing: max asynchronous, u_tap\.' $(HANDOFF_BAD_DIR)/no_trst_bound/replay.log

# The chain report must refuse a netlist in which the middle flop of chain 5 takes its SI from chain 6, one
# in which that flop is a plain flop on no chain and, with spares, one with a spare flop on a running clock.
handoff_scan_bad: $(HANDOFF_SCAN)
	@mkdir -p $(HANDOFF_BAD_DIR)
	$(PYTHON) tests/cases/break_chain.py $(HANDOFF_DIR)/ocm.v $(HANDOFF_DIR)/scan_chains.txt 5 \
		$(HANDOFF_BAD_DIR)/break_chain.v
	! $(PYTHON) flow/scan_report.py --netlist $(HANDOFF_BAD_DIR)/break_chain.v --chains $(HANDOFF_DIR)/scan_chains.txt \
		--shift-sdc $(HANDOFF_DIR)/sdc/shift_ss.sdc --output $(HANDOFF_BAD_DIR)/scan > $(HANDOFF_BAD_DIR)/scan.log 2>&1
	grep '^scan chains FAIL: chain 5 position [0-9]* (.*): SI is driven by .*, not by ' $(HANDOFF_BAD_DIR)/scan.log
	$(PYTHON) tests/cases/off_chain_flop.py $(HANDOFF_DIR)/ocm.v $(HANDOFF_DIR)/scan_chains.txt 5 \
		$(HANDOFF_BAD_DIR)/off_chain.v $(HANDOFF_BAD_DIR)/off_chain_chains.txt
	! $(PYTHON) flow/scan_report.py --netlist $(HANDOFF_BAD_DIR)/off_chain.v --chains $(HANDOFF_BAD_DIR)/off_chain_chains.txt \
		--shift-sdc $(HANDOFF_DIR)/sdc/shift_ss.sdc --output $(HANDOFF_BAD_DIR)/off_chain_scan > $(HANDOFF_BAD_DIR)/off_chain.log 2>&1
	grep '^scan chains FAIL: .*: a DFFHQNx1 clocked on clk, on no chain$$' $(HANDOFF_BAD_DIR)/off_chain.log
ifdef SPARES_CHECKS
	$(PYTHON) tests/cases/off_chain_flop.py --spare $(HANDOFF_DIR)/ocm.v $(HANDOFF_DIR)/scan_chains.txt 5 \
		$(HANDOFF_BAD_DIR)/clocked_spare.v $(HANDOFF_BAD_DIR)/clocked_spare_chains.txt
	! $(PYTHON) flow/scan_report.py --netlist $(HANDOFF_BAD_DIR)/clocked_spare.v \
		--chains $(HANDOFF_BAD_DIR)/clocked_spare_chains.txt --shift-sdc $(HANDOFF_DIR)/sdc/shift_ss.sdc \
		--output $(HANDOFF_BAD_DIR)/clocked_spare_scan > $(HANDOFF_BAD_DIR)/clocked_spare.log 2>&1
	grep '^scan chains FAIL: .*: a spare SDFHx1 with its clock on clk, on no chain$$' $(HANDOFF_BAD_DIR)/clocked_spare.log
endif
