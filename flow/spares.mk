# RELEASE 2.1
# Included ahead of flow/layout.mk for the level ocm_lanes2_spares: release 2.0's function with the
# revision register, laid out again by the same stage scripts on release 2.0's die and core, with a stage
# after the clock tree that places the spare cells. Its RTL and bench are release 2.0's patched copy with
# more patches: the revision register, the BIST status and mask, and the resequencer's input rate, its
# judging against the due heads, its spill list, and the spill reserve and timer skip.
SPARES_DIR := build/ocm_lanes2_spares
SPARES_SOURCE_DIR := $(SPARES_DIR)/src
SPARES_RTL_PATCHES := eco/read_clear_rtl.patch eco/lanes2_rtl.patch eco/revision_rtl.patch eco/reseq_bist_rtl.patch eco/reseq_due_rtl.patch \
	eco/reseq_spill_rtl.patch eco/reseq_pool_rtl.patch
SPARES_BENCH_PATCHES := eco/read_clear_bench.patch eco/lanes2_bench.patch eco/revision_bench.patch eco/reseq_bist_bench.patch eco/reseq_due_bench.patch \
	eco/reseq_wait_bench.patch eco/reseq_pool_bench.patch
SPARES_NEW_RTL := rtl/revision_bit.sv
SPARES_RTL_FILES := $(RTL_FILES:%=$(SPARES_SOURCE_DIR)/%) $(SPARES_NEW_RTL:%=$(SPARES_SOURCE_DIR)/%)
SPARES_SYNTH_DIR := $(SPARES_DIR)/synth
LAYOUT_DIR := $(SPARES_DIR)
LAYOUT_NETLIST := $(SPARES_SYNTH_DIR)/ocm.v
LEVEL_SETTINGS := flow/ocm_lanes2_spares.tcl
GLOBAL_ROUTE_START := spare_cells

# PATCHED COPY
$(eval $(call content_stamp,$(SPARES_DIR)/stamps/source.sum,$(SPARES_RTL_PATCHES) $(SPARES_BENCH_PATCHES) \
	design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.f tb/models/*.v) flow/eco_design.py))
$(SPARES_SOURCE_DIR)/design.json $(SPARES_RTL_FILES) &: $(SPARES_DIR)/stamps/source.sum
	rm -rf $(SPARES_SOURCE_DIR) && mkdir -p $(SPARES_SOURCE_DIR)
	cp -r rtl tb $(SPARES_SOURCE_DIR)/
	for patch in $(SPARES_RTL_PATCHES) $(SPARES_BENCH_PATCHES); do \
		patch -d $(SPARES_SOURCE_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) flow/eco_design.py --design design.json --prefix $(SPARES_SOURCE_DIR) $(SPARES_NEW_RTL:%=--add-file %) \
		--output $(SPARES_SOURCE_DIR)/design.json

# SYNTHESIS
$(eval $(call content_stamp,$(SPARES_SYNTH_DIR)/stamps/synth.sum,tools/synth.tcl $(SPARES_RTL_FILES) $(SDC_FILES)))
$(SPARES_SYNTH_DIR)/stamps/synth.sum: $(SPARES_SOURCE_DIR)/design.json
$(LAYOUT_NETLIST): $(SPARES_SYNTH_DIR)/stamps/synth.sum
	$(call synthesize,$(SPARES_SYNTH_DIR),2,$(SPARES_RTL_FILES))

# OUTLINE AND PINS
# Die and core are release 2.0's, pin sides and order release 1.0's, as for release 2.0. Their content
# joins the floorplan's stamp.
PIN_REFERENCE_DEF := build/ocm/floorplan.def
OUTLINE_REFERENCE_DEF := build/ocm_lanes2/floorplan.def
FLOORPLAN_INPUTS := $(PIN_REFERENCE_DEF) $(OUTLINE_REFERENCE_DEF)
$(PIN_REFERENCE_DEF):
	$(MAKE) LEVEL=ocm floorplan
$(OUTLINE_REFERENCE_DEF):
	$(MAKE) LEVEL=ocm_lanes2 floorplan
$(LAYOUT_DIR)/stamps/floorplan.sum: | $(PIN_REFERENCE_DEF) $(OUTLINE_REFERENCE_DEF)

.PHONY: spares_source spares_synth
spares_source: $(SPARES_SOURCE_DIR)/design.json
spares_synth: $(LAYOUT_NETLIST)

# The sign-off configuration takes the bump feed points of the level's own grid at its bump alignment
# (bump_alignment in the level's settings), the one of the four that the own IR checks run with the highest drop.
POWER_SOURCES := signoff/ocm_lanes2_spares_power_sources.toml
$(POWER_SOURCES): $(LAYOUT_DIR)/power_grid.odb
	{ echo "# Bump feed points of the power grid stage at the level's bump alignment, copied from $(LAYOUT_DIR)/power_sources.toml by make."; \
	  cat $(LAYOUT_DIR)/power_sources.toml; } > $@
IR_ALIGNMENTS := centred shift_x shift_y shift_xy

# EQUIVALENCE
# The placed netlist against the patched copy, by the same proof as release 1.0's. The reference also
# reads the tie cells' library, since the revision bits instantiate them.
EQ_REF_LIBS += $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
SPARES_EQ_DIR := $(SPARES_DIR)/equivalence
.PHONY: spares_equivalence
spares_equivalence: $(LAYOUT_DIR)/detail_place.odb $(LAYOUT_NETLIST)
	$(call prove_equivalence,$(SPARES_EQ_DIR),$(LAYOUT_DIR)/detail_place.v,$(SPARES_SYNTH_DIR),$(SPARES_RTL_FILES))
