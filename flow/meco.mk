# METAL REVISION 1
# Included in place of flow/layout.mk for the level ocm_lanes2_meco, a change of the lower masks on release
# 2.1's routed database in build/ocm_lanes2_spares. Its RTL and bench are release 2.1's patched copy with
# the rehearsal's patches. The change is a small gate-level patch on release 2.1's final netlist, mapped
# onto its spare cells: pins move between nets, and no cell is added, removed, moved or resized.
MECO_BASE_DIR := build/ocm_lanes2_spares
LAYOUT_DIR := build/ocm_lanes2_meco
MECO_SOURCE_DIR := $(LAYOUT_DIR)/src
MECO_RTL_PATCHES := eco/read_clear_rtl.patch eco/lanes2_rtl.patch eco/revision_rtl.patch eco/meco_rtl.patch
MECO_BENCH_PATCHES := eco/read_clear_bench.patch eco/lanes2_bench.patch eco/revision_bench.patch eco/meco_bench.patch
MECO_NEW_RTL := rtl/revision_bit.sv
MECO_RTL_FILES := $(RTL_FILES:%=$(MECO_SOURCE_DIR)/%) $(MECO_NEW_RTL:%=$(MECO_SOURCE_DIR)/%)
MECO_SYNTH_DIR := $(LAYOUT_DIR)/synth
LEVEL_SETTINGS := flow/ocm_lanes2_spares.tcl
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl flow/ocm_lanes2.tcl $(LEVEL_SETTINGS) $(LAYOUT_TOOL_FILES)
LAYOUT_SDC := $(wildcard constraints/*.sdc constraints/*.tcl)
LAYOUT_MODES := func capture bist shift
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
STAMP_DIR := $(LAYOUT_DIR)/stamps
MEASURE ?= $(PYTHON) flow/peak_memory.py

# The changed nets are routed on M2 to this layer. Everything above it, vias included, keeps release
# 2.1's masks, and the sign-off's frozen check names the same layers.
MECO_TOP_LAYER := M5

# The bump feed points are release 2.1's, since the grid is.
POWER_SOURCES := signoff/ocm_lanes2_spares_power_sources.toml

define meco_stage
	@mkdir -p $(LAYOUT_DIR)
	MECO_BASE_DEF=$(MECO_BASE_DIR)/final.def MECO_PATCH=$(LAYOUT_DIR)/meco_patch.tcl MECO_TOP_LAYER=$(MECO_TOP_LAYER) \
		BUILD_DIR=$(LAYOUT_DIR) LEVEL_SETTINGS=$(LEVEL_SETTINGS) \
		$(MEASURE) --output $(LAYOUT_DIR)/memory/$(2).txt -- env $(LAYOUT) $(1) \
		> $(LAYOUT_DIR)/$(2).log 2>&1 || (tail -30 $(LAYOUT_DIR)/$(2).log; exit 1)
	@grep -E '^meco' $(LAYOUT_DIR)/$(2).log || true
endef

# RELEASE 2.1
# The base is release 2.1's routed database as its level wrote it; a missing one is built there.
$(MECO_BASE_DIR)/final.def $(MECO_BASE_DIR)/final.odb $(MECO_BASE_DIR)/scan_chains.txt &:
	$(MAKE) LEVEL=ocm_lanes2_spares layout

# PATCHED COPY
$(eval $(call content_stamp,$(STAMP_DIR)/source.sum,$(MECO_RTL_PATCHES) $(MECO_BENCH_PATCHES) \
	design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.f tb/models/*.v) flow/eco_design.py))
$(MECO_SOURCE_DIR)/design.json $(MECO_RTL_FILES) &: $(STAMP_DIR)/source.sum
	rm -rf $(MECO_SOURCE_DIR) && mkdir -p $(MECO_SOURCE_DIR)
	cp -r rtl tb $(MECO_SOURCE_DIR)/
	for patch in $(MECO_RTL_PATCHES) $(MECO_BENCH_PATCHES); do \
		patch -d $(MECO_SOURCE_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) flow/eco_design.py --design design.json --prefix $(MECO_SOURCE_DIR) $(MECO_NEW_RTL:%=--add-file %) \
		--output $(MECO_SOURCE_DIR)/design.json

# SYNTHESIS
# The copy's netlist is what the sign-off proves the patched layout equal to. The layout does not read it.
$(eval $(call content_stamp,$(MECO_SYNTH_DIR)/stamps/synth.sum,tools/synth.tcl $(MECO_RTL_FILES) $(SDC_FILES)))
$(MECO_SYNTH_DIR)/stamps/synth.sum: $(MECO_SOURCE_DIR)/design.json
$(MECO_SYNTH_DIR)/ocm.v: $(MECO_SYNTH_DIR)/stamps/synth.sum
	$(call synthesize,$(MECO_SYNTH_DIR),2,$(MECO_RTL_FILES))

# PATCH
# The gates of the change, mapped onto free spares near the registers that they meet, with the chains
# and the clock of the new registers and the REVISION bit. The patch checks its own logic by simulation
# and writes the level's scan_chains.txt.
MECO_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))
MECO_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# $(1) output folder with a reports folder, $(2) further options
define meco_patch
	$(PYTHON) flow/meco_patch.py --def $(MECO_BASE_DIR)/final.def $(MECO_LIBS:%=--lib %) $(MECO_LEFS:%=--lef %) \
		--chains $(MECO_BASE_DIR)/scan_chains.txt --patch $(1)/meco_patch.tcl --chains-out $(1)/scan_chains.txt \
		--report $(1)/reports/meco_patch.rpt $(2) > $(1)/meco_patch.log 2>&1
endef

$(eval $(call content_stamp,$(STAMP_DIR)/meco_patch.sum,flow/meco_patch.py))
$(LAYOUT_DIR)/meco_patch.tcl $(LAYOUT_DIR)/scan_chains.txt &: $(STAMP_DIR)/meco_patch.sum \
		$(MECO_BASE_DIR)/final.def $(MECO_BASE_DIR)/scan_chains.txt
	@mkdir -p $(LAYOUT_DIR)/reports
	$(call meco_patch,$(LAYOUT_DIR)) || (tail -30 $(LAYOUT_DIR)/meco_patch.log; exit 1)
	head -40 $(LAYOUT_DIR)/reports/meco_patch.rpt

# LAYOUT STAGES
# The netlist stage moves the pins. The routing stage holds every other net and routes the changed ones,
# and their wiring is spliced into the netlist stage's DEF, which the route stage then reads.
$(eval $(call content_stamp,$(STAMP_DIR)/meco_netlist.sum,flow/meco_netlist.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/meco_netlist.def $(LAYOUT_DIR)/meco_nets.txt $(LAYOUT_DIR)/meco_removed_nets.txt \
		$(LAYOUT_DIR)/meco_open_pins.txt &: $(STAMP_DIR)/meco_netlist.sum \
		$(LAYOUT_DIR)/meco_patch.tcl $(MECO_BASE_DIR)/final.def
	$(call meco_stage,flow/meco_netlist.tcl,meco_netlist)

$(eval $(call content_stamp,$(STAMP_DIR)/meco_route.sum,flow/meco_route.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/meco_route_scratch.def $(LAYOUT_DIR)/meco_routed_nets.txt &: $(STAMP_DIR)/meco_route.sum \
		$(LAYOUT_DIR)/meco_netlist.def
	$(call meco_stage,flow/meco_route.tcl,meco_route)

# $(1) DEF of the routing session, $(2) layer, $(3) output, $(4) report
define meco_splice
	$(PYTHON) flow/meco_splice.py --base $(MECO_BASE_DIR)/final.def --patched $(LAYOUT_DIR)/meco_netlist.def \
		--routed $(1) --nets $(LAYOUT_DIR)/meco_routed_nets.txt --removed $(LAYOUT_DIR)/meco_removed_nets.txt \
		--top-layer $(2) --output $(3) --report $(4)
endef

$(LAYOUT_DIR)/meco_splice.def: flow/meco_splice.py $(LAYOUT_DIR)/meco_route_scratch.def
	$(call meco_splice,$(LAYOUT_DIR)/meco_route_scratch.def,$(MECO_TOP_LAYER),$@,$(LAYOUT_DIR)/reports/meco_splice.rpt)

$(eval $(call content_stamp,$(STAMP_DIR)/route.sum,flow/meco_database.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/route.odb: $(STAMP_DIR)/route.sum $(LAYOUT_DIR)/meco_splice.def
	$(call meco_stage,flow/meco_database.tcl,route)

# FINISH
# Fill, netlists and GDS by the base's own scripts. Fill finds no new gap, since no cell moved.
$(eval $(call content_stamp,$(STAMP_DIR)/finish.sum,flow/finish.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(STAMP_DIR)/finish.sum $(LAYOUT_DIR)/route.odb
	$(call meco_stage,flow/finish.tcl,finish)

$(eval $(call content_stamp,$(STAMP_DIR)/merge_gds.sum,flow/merge_gds.py flow/settings.tcl))
$(LAYOUT_DIR)/final.gds: $(STAMP_DIR)/merge_gds.sum $(LAYOUT_DIR)/final.def
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(LAYOUT_DIR)/final.def --output $@ \
		> $(LAYOUT_DIR)/merge_gds.log 2>&1 || (tail -30 $(LAYOUT_DIR)/merge_gds.log; exit 1)

# TIMING
# Both databases are timed by the same script on their own extraction: release 2.1's in a folder of
# this level, and the change's.
MECO_BEFORE_DIR := $(LAYOUT_DIR)/before

$(eval $(call content_stamp,$(STAMP_DIR)/final_report.sum,flow/final_report.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC)))
$(LAYOUT_DIR)/reports/final.rpt: $(STAMP_DIR)/final_report.sum $(LAYOUT_DIR)/final.odb
	$(call meco_stage,flow/final_report.tcl,final_report)

$(MECO_BEFORE_DIR)/reports/final.rpt: $(STAMP_DIR)/final_report.sum $(MECO_BASE_DIR)/final.odb
	@mkdir -p $(MECO_BEFORE_DIR)/reports
	ln -sf $(abspath $(MECO_BASE_DIR)/final.odb) $(MECO_BEFORE_DIR)/final.odb
	cp $(MECO_BASE_DIR)/reports/route.rpt $(MECO_BEFORE_DIR)/reports/route.rpt
	BUILD_DIR=$(MECO_BEFORE_DIR) LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(LAYOUT) flow/final_report.tcl \
		> $(MECO_BEFORE_DIR)/final_report.log 2>&1 || (tail -30 $(MECO_BEFORE_DIR)/final_report.log; exit 1)

.PHONY: meco_source meco_synth layout final_report meco_timing
meco_source: $(MECO_SOURCE_DIR)/design.json
meco_synth: $(MECO_SYNTH_DIR)/ocm.v
layout: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds $(MECO_SYNTH_DIR)/ocm.v
final_report: $(LAYOUT_DIR)/reports/final.rpt

meco_timing: $(MECO_BEFORE_DIR)/reports/final.rpt $(LAYOUT_DIR)/reports/final.rpt
	@echo "release 2.1:" && head -9 $(MECO_BEFORE_DIR)/reports/final.rpt
	@echo "metal revision 1:" && head -9 $(LAYOUT_DIR)/reports/final.rpt

# OWN CHECKS OF THE PATCH
# The patch must refuse a mark whose selects are swapped, and the splice a routing session that left the
# new nets unrouted, or whose wires lie above a lower top layer than the one used.
MECO_BAD_DIR := $(LAYOUT_DIR)/bad

.PHONY: meco_patch_bad meco_splice_bad
meco_patch_bad: $(MECO_BASE_DIR)/final.def $(MECO_BASE_DIR)/scan_chains.txt
	rm -rf $(MECO_BAD_DIR)/patch && mkdir -p $(MECO_BAD_DIR)/patch/reports
	! $(call meco_patch,$(MECO_BAD_DIR)/patch,--break-logic)
	grep -m1 '^FAIL patch logic: high_water_next' $(MECO_BAD_DIR)/patch/reports/meco_patch.rpt
	test ! -e $(MECO_BAD_DIR)/patch/meco_patch.tcl

meco_splice_bad: $(LAYOUT_DIR)/meco_route_scratch.def
	@mkdir -p $(MECO_BAD_DIR)/splice
	! $(call meco_splice,$(LAYOUT_DIR)/meco_netlist.def,$(MECO_TOP_LAYER),$(MECO_BAD_DIR)/splice/unrouted.def,$(MECO_BAD_DIR)/splice/unrouted.rpt)
	grep -m1 '^FAIL net meco_.* has no wire' $(MECO_BAD_DIR)/splice/unrouted.rpt
	! $(call meco_splice,$(LAYOUT_DIR)/meco_route_scratch.def,M3,$(MECO_BAD_DIR)/splice/layers.def,$(MECO_BAD_DIR)/splice/layers.rpt)
	grep -m1 '^FAIL net .* is routed on M4' $(MECO_BAD_DIR)/splice/layers.rpt
