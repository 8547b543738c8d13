# ECO: SYNTHESIS OF THE PATCHED COPY AND CONE PROOFS
# Included by flow/eco.mk's level. The copy is synthesized by the base's own script and settings.

$(eval $(call content_stamp,$(ECO_SYNTH_DIR)/stamps/synth.sum,tools/synth.tcl $(ECO_RTL_FILES) $(SDC_FILES)))
$(ECO_SYNTH_DIR)/stamps/synth.sum: $(ECO_SOURCE_DIR)/design.json
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/stamps/synth.sum
	$(call synthesize,$(ECO_SYNTH_DIR),$(LANES),$(ECO_RTL_FILES))

# $(1) folder with in/base.v and in/change.v. Writes the job file; the checker refuses inputs in its
# working folder and paths through links, so it runs in the real folder with its inputs one below.
define cone_job
	{ echo "input_paths: ['in/base.v', 'in/change.v']"; \
	  echo "verilog_design1_top: 'ocm'"; \
	  echo "verilog_design2_top: 'ocm'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(ECO_LIBS),'$(lib)'))]"; \
	  echo "mode: strict"; \
	  echo "max_reported_differences: 100000"; \
	  echo "report_json: report.json"; \
	  echo "budget_wall_s: 600"; \
	  echo "threads: 8"; } > $(1)/job.yaml
endef

# DIFFERING SINKS
# The views are combinational, so every output is decided alone. Exit 1 with nothing left undecided
# is the expected answer; its differing outputs are the sinks to patch.
$(ECO_CONE_DIR)/differing.txt: $(ECO_CONE_DIR)/in/base.v $(ECO_CONE_DIR)/in/change.v tools/eco_points.py
	$(call cone_job,$(ECO_CONE_DIR))
	cd $$(realpath $(ECO_CONE_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -E "Verdict" eqcheck.log | cut -c1-300; \
		$(PYTHON) $(CURDIR)/tools/eco_points.py --status $$status --report report.json --log eqcheck.log \
		--output differing.txt

# THE PATCHED LAYOUT
# The final netlist's cones of the same sinks must equal those of the changed RTL's netlist. The bad
# case is the base's own final netlist, which must differ.
ECO_VERIFY_DIR := $(LAYOUT_DIR)/eco_verify
ECO_VERIFY_BAD_DIR := $(LAYOUT_DIR)/eco_verify_bad

# $(1) folder, $(2) layout netlist
define cone_views
	rm -rf $(1) && mkdir -p $(1)/in
	$(PYTHON) flow/eco_cones.py views --new $(ECO_SYNTH_NETLIST) --layout $(2) $(ECO_LIBS:%=--lib %) \
		--sinks $(ECO_CONE_DIR)/sinks.tsv --new-view $(1)/in/base.v --layout-view $(1)/in/change.v
	$(call cone_job,$(1))
endef

eco_verify: $(LAYOUT_DIR)/final.v $(ECO_CONE_DIR)/sinks.tsv $(ECO_SYNTH_NETLIST)
	$(call cone_views,$(ECO_VERIFY_DIR),$(LAYOUT_DIR)/final.v)
	cd $$(realpath $(ECO_VERIFY_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -E "Verdict" eqcheck.log | cut -c1-300; exit $$status

eco_verify_bad: $(ECO_BASE_DIR)/final.v $(ECO_CONE_DIR)/sinks.tsv $(ECO_SYNTH_NETLIST)
	$(call cone_views,$(ECO_VERIFY_BAD_DIR),$(ECO_BASE_DIR)/final.v)
	cd $$(realpath $(ECO_VERIFY_BAD_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -E "Verdict" eqcheck.log | cut -c1-300; \
		if [ $$status -ne 1 ]; then echo "eco_verify_bad: the base must differ (exit 1), got $$status"; exit 1; fi
