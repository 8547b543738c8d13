# TWO-LANE DERIVATIVE
# Included ahead of flow/layout.mk for the level ocm_lanes2, which release 1.0's stage scripts lay out
# from the derivative's own synthesis on its own outline. Its RTL and bench are the locked files with
# release 1.1's patches and the derivative's own, applied to a copy here. The level's settings are read
# after the shared ones, from LEVEL_SETTINGS.
LANES2_DIR := build/ocm_lanes2
LANES2_SOURCE_DIR := $(LANES2_DIR)/src
LANES2_RTL_PATCHES := eco/read_clear_rtl.patch eco/lanes2_rtl.patch
LANES2_BENCH_PATCHES := eco/read_clear_bench.patch eco/lanes2_bench.patch
LANES2_RTL_FILES := $(RTL_FILES:%=$(LANES2_SOURCE_DIR)/%)
LANES2_SYNTH_DIR := $(LANES2_DIR)/synth
LAYOUT_DIR := $(LANES2_DIR)
LAYOUT_NETLIST := $(LANES2_SYNTH_DIR)/ocm.v
LEVEL_SETTINGS := flow/ocm_lanes2.tcl

# PATCHED COPY
$(eval $(call content_stamp,$(LANES2_DIR)/stamps/source.sum,$(LANES2_RTL_PATCHES) $(LANES2_BENCH_PATCHES) \
	design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.f tb/models/*.v) flow/eco_design.py))
$(LANES2_SOURCE_DIR)/design.json $(LANES2_RTL_FILES) &: $(LANES2_DIR)/stamps/source.sum
	rm -rf $(LANES2_SOURCE_DIR) && mkdir -p $(LANES2_SOURCE_DIR)
	cp -r rtl tb $(LANES2_SOURCE_DIR)/
	for patch in $(LANES2_RTL_PATCHES) $(LANES2_BENCH_PATCHES); do \
		patch -d $(LANES2_SOURCE_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) flow/eco_design.py --design design.json --prefix $(LANES2_SOURCE_DIR) --output $(LANES2_SOURCE_DIR)/design.json

# SYNTHESIS
# The same script and settings as release 1.0, with the copy's top at two lanes.
$(eval $(call content_stamp,$(LANES2_SYNTH_DIR)/stamps/synth.sum,tools/synth.tcl $(LANES2_RTL_FILES) $(SDC_FILES)))
$(LANES2_SYNTH_DIR)/stamps/synth.sum: $(LANES2_SOURCE_DIR)/design.json
$(LAYOUT_NETLIST): $(LANES2_SYNTH_DIR)/stamps/synth.sum
	$(call synthesize,$(LANES2_SYNTH_DIR),2,$(LANES2_RTL_FILES))

# PIN ORDER
# Pin sides and order are release 1.0's, so the floorplan reads that level's pins.
# Its content joins the floorplan's stamp, so that a rebuild of release 1.0 alone starts nothing here.
PIN_REFERENCE_DEF := build/ocm/floorplan.def
FLOORPLAN_INPUTS := $(PIN_REFERENCE_DEF)
$(PIN_REFERENCE_DEF):
	$(MAKE) LEVEL=ocm floorplan
$(LAYOUT_DIR)/stamps/floorplan.sum: | $(PIN_REFERENCE_DEF)

.PHONY: lanes2_source lanes2_synth
lanes2_source: $(LANES2_SOURCE_DIR)/design.json
lanes2_synth: $(LAYOUT_NETLIST)

# The sign-off configuration takes the bump feed points of the level's own grid.
POWER_SOURCES := signoff/ocm_lanes2_power_sources.toml
$(POWER_SOURCES): $(LAYOUT_DIR)/power_grid.odb
	{ echo "# Bump feed points of the power grid stage, copied from $(LAYOUT_DIR)/power_sources.toml by make."; \
	  cat $(LAYOUT_DIR)/power_sources.toml; } > $@

# EQUIVALENCE
# The placed netlist against the patched copy, by the same proof as release 1.0's.
LANES2_EQ_DIR := $(LANES2_DIR)/equivalence
.PHONY: lanes2_equivalence
lanes2_equivalence: $(LAYOUT_DIR)/detail_place.odb $(LAYOUT_NETLIST)
	$(call prove_equivalence,$(LANES2_EQ_DIR),$(LAYOUT_DIR)/detail_place.v,$(LANES2_SYNTH_DIR),$(LANES2_RTL_FILES))
