# EQUIVALENCE
# Proves the last netlist of the placement flow equal to the RTL in functional mode: scan enable
# held low, the scan outputs taken off both designs, macros compared at their pins. The derivative
# calls the same proof on its own netlist and patched copy.
EQ_NETLIST ?= build/ocm/detail_place.v
EQ_DIR := build/ocm/equivalence
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(EQ_LIB_DIR)/$(macro).lib)
EQ_REF_LIBS := $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(EQ_LIB_DIR)/$(macro).lib)
empty :=
space := $(empty) $(empty)
comma := ,

# $(1) folder, $(2) netlist, $(3) synthesis folder with its stages, $(4) RTL files in order.
# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# folder with its inputs one level below.
define prove_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top ocm -o $(1)/in/ref.v --findings $(1)/in/findings.txt \
		$(foreach lib,$(EQ_REF_LIBS),--lib $(lib)) --remove-port scan_out \
		$(4) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	$(PYTHON) tests/strip_scan_outputs.py $(2) $(1)/in/net.v
	cp -r $(3)/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ocm'"; \
	  echo "verilog_design2_top: 'ocm'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 2400"; \
	  echo "threads: 8"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; grep -E "Verdict" eqcheck.log | cut -c1-400; exit $$status
endef

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(call prove_equivalence,$(EQ_DIR),$(EQ_NETLIST),$(SYNTH_DIR),$(RTL_FILES))
