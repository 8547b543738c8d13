# FUNCTIONAL ECO ON THE ROUTED BASE
# Included in place of flow/layout.mk for the level ocm_eco1. The base is release 1.0's routed database
# in build/ocm, which the level ocm builds; its scripts stay as they are. The RTL and bench changes are
# patches in eco/ that are applied to a copy here. LAYOUT, the command that runs a stage script, and the
# steps that synthesize the copy and prove cones come from tools/eco.mk.
ECO_BASE_DIR := build/ocm
LAYOUT_DIR ?= build/ocm_eco1
ECO_SOURCE_DIR := $(LAYOUT_DIR)/src
ECO_CONE_DIR := $(LAYOUT_DIR)/cones
ECO_PREFIX := eco1
ECO_RTL_PATCHES := eco/read_clear_rtl.patch
ECO_BENCH_PATCHES := eco/read_clear_bench.patch
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SOURCE_DIR)/%)
ECO_SYNTH_DIR := $(LAYOUT_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/ocm.v
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(LAYOUT_TOOL_FILES)
LAYOUT_SDC := $(wildcard constraints/*.sdc constraints/*.tcl)
LAYOUT_MODES := func capture bist shift
IMAGE_VIEWER ?= openroad -no_splash
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PYTHON ?= python3
STAMP_DIR := $(LAYOUT_DIR)/stamps
MEASURE ?= $(PYTHON) flow/peak_memory.py

# Liberty of every cell flavour and macro at the slow corner, for the cone views
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(foreach vt,RVT LVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(ECO_LIB_DIR)/$(macro).lib)

define eco_stage
	@mkdir -p $(LAYOUT_DIR)
	ECO_BASE=$(ECO_BASE_DIR)/final.odb ECO_PATCH=$(ECO_CONE_DIR)/patch.tcl ECO_PREFIX=$(ECO_PREFIX) \
		BUILD_DIR=$(LAYOUT_DIR) $(MEASURE) --output $(LAYOUT_DIR)/memory/$(2).txt -- env $(LAYOUT) $(1) \
		> $(LAYOUT_DIR)/$(2).log 2>&1 || (tail -30 $(LAYOUT_DIR)/$(2).log; exit 1)
	@grep -E '^eco' $(LAYOUT_DIR)/$(2).log || true
endef

# PATCHED COPY
# The locked RTL, bench and design description are copied and patched. The copy's description names
# its own files, so that the sign-off reads the patched RTL and bench.
$(eval $(call content_stamp,$(STAMP_DIR)/source.sum,$(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES) design.json \
	$(RTL_FILES) $(wildcard tb/*.sv tb/*.f tb/models/*.v) flow/eco_design.py))
$(ECO_SOURCE_DIR)/design.json $(ECO_RTL_FILES) &: $(STAMP_DIR)/source.sum
	rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
		patch -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) flow/eco_design.py --design design.json --prefix $(ECO_SOURCE_DIR) --output $(ECO_SOURCE_DIR)/design.json

# CHANGED REGISTERS
# The sinks of the changed modules' registers and every output port are compared in both netlists,
# as combinational views with registers, macros and ports as leaves. The proof in tools/eco.mk
# lists the sinks that differ, and only their cones are patched.
# The patched copy is written anew when the bench patch changes, so the comparison goes by the
# content of its RTL, not by its dates.
$(eval $(call content_stamp,$(STAMP_DIR)/cones.sum,flow/eco_cones.py $(ECO_RTL_PATCHES) \
	$(ECO_SOURCE_DIR)/design.json $(ECO_RTL_FILES)))
$(STAMP_DIR)/cones.sum: $(ECO_SOURCE_DIR)/design.json
$(ECO_CONE_DIR)/sinks.tsv $(ECO_CONE_DIR)/in/base.v $(ECO_CONE_DIR)/in/change.v &: $(STAMP_DIR)/cones.sum \
		$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	@mkdir -p $(ECO_CONE_DIR)/in
	$(PYTHON) flow/eco_cones.py compare --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
		$(ECO_LIBS:%=--lib %) --sinks $(ECO_CONE_DIR)/sinks.tsv --design $(ECO_SOURCE_DIR)/design.json \
		$(ECO_RTL_PATCHES:%=--rtl-patch %) --old-view $(ECO_CONE_DIR)/in/base.v --new-view $(ECO_CONE_DIR)/in/change.v

$(ECO_CONE_DIR)/patch.tcl: $(ECO_CONE_DIR)/differing.txt $(ECO_BASE_DIR)/final.v
	$(PYTHON) flow/eco_cones.py patch --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
		--base-layout $(ECO_BASE_DIR)/final.v $(ECO_LIBS:%=--lib %) --sinks $(ECO_CONE_DIR)/sinks.tsv \
		--differing $(ECO_CONE_DIR)/differing.txt --patch $@ --prefix $(ECO_PREFIX)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own. The netlist stage starts from
# the base's final database and keeps its scan chains, so their list is copied.
$(eval $(call content_stamp,$(STAMP_DIR)/eco_netlist.sum,flow/eco_netlist.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/eco_netlist.odb: $(STAMP_DIR)/eco_netlist.sum $(ECO_CONE_DIR)/patch.tcl $(ECO_BASE_DIR)/final.odb
	cp $(ECO_BASE_DIR)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt
	$(call eco_stage,flow/eco_netlist.tcl,eco_netlist)

$(eval $(call content_stamp,$(STAMP_DIR)/eco_place.sum,flow/eco_place.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/eco_place.odb: $(STAMP_DIR)/eco_place.sum $(LAYOUT_DIR)/eco_netlist.odb
	$(call eco_stage,flow/eco_place.tcl,eco_place)

$(eval $(call content_stamp,$(STAMP_DIR)/eco_repair.sum,flow/eco_repair.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC)))
$(LAYOUT_DIR)/eco_repair.odb: $(STAMP_DIR)/eco_repair.sum $(LAYOUT_DIR)/eco_place.odb
	$(call eco_stage,flow/eco_repair.tcl,eco_repair)

$(eval $(call content_stamp,$(STAMP_DIR)/route.sum,flow/eco_route.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/route.odb: $(STAMP_DIR)/route.sum $(LAYOUT_DIR)/eco_repair.odb
	$(call eco_stage,flow/eco_route.tcl,route)

# FINISH
# Fill, netlists and GDS as for the base, by the base's own scripts.
$(eval $(call content_stamp,$(STAMP_DIR)/finish.sum,flow/finish.tcl $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(STAMP_DIR)/finish.sum $(LAYOUT_DIR)/route.odb
	$(call eco_stage,flow/finish.tcl,finish)

$(eval $(call content_stamp,$(STAMP_DIR)/merge_gds.sum,flow/merge_gds.py flow/settings.tcl))
$(LAYOUT_DIR)/final.gds: $(STAMP_DIR)/merge_gds.sum $(LAYOUT_DIR)/final.def
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(LAYOUT_DIR)/final.def --output $@ \
		> $(LAYOUT_DIR)/merge_gds.log 2>&1 || (tail -30 $(LAYOUT_DIR)/merge_gds.log; exit 1)

$(eval $(call content_stamp,$(STAMP_DIR)/final_report.sum,flow/final_report.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC)))
$(LAYOUT_DIR)/reports/final.rpt: $(STAMP_DIR)/final_report.sum $(LAYOUT_DIR)/final.odb
	$(call eco_stage,flow/final_report.tcl,final_report)

# The ECO's cells drawn over the routed design
runs/ocm_eco1_cells.png: flow/eco_picture.tcl $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(LAYOUT_DIR) PICTURE=$@ \
		$(IMAGE_VIEWER) flow/eco_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -30 $(LAYOUT_DIR)/picture.log; exit 1)

.PHONY: eco_source eco_cones layout eco_verify eco_verify_bad final_report layout_picture
eco_source: $(ECO_SOURCE_DIR)/design.json
eco_cones: $(ECO_CONE_DIR)/patch.tcl
layout: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds
final_report: $(LAYOUT_DIR)/reports/final.rpt
layout_picture: runs/ocm_eco1_cells.png

# RELEASE 1.0 UNCHANGED
# The base must be the routed database of release 1.0 as its release run r14 wrote it. The bad case
# is the ECO's own DEF, which must differ.
RELEASE_1_0_DEF_SHA256 := 6fb15f69f87f9889fe28c1fd76c9c096aeb39b10d49382f809f6697dc58bcee2

.PHONY: base_def base_def_bad
base_def: $(ECO_BASE_DIR)/final.def
	echo "$(RELEASE_1_0_DEF_SHA256)  $(ECO_BASE_DIR)/final.def" | sha256sum --check

base_def_bad: $(LAYOUT_DIR)/final.def
	! echo "$(RELEASE_1_0_DEF_SHA256)  $(LAYOUT_DIR)/final.def" | sha256sum --check --quiet 2> /dev/null

# HAND-OFF LEF
# The ECO keeps ports, pins and outline, so its abstract must be release 1.0's, line for line. The
# bad case moves the first pin shape of tdi by one grid step and must be refused.
ECO_BASE_LEF := $(ECO_BASE_DIR)/handoff/ocm.lef

$(ECO_BASE_LEF): $(ECO_BASE_DIR)/final.odb
	$(MAKE) LEVEL=ocm $@

.PHONY: handoff_lef_base handoff_lef_base_bad
handoff_lef_base: $(LAYOUT_DIR)/handoff/ocm.lef $(ECO_BASE_LEF)
	$(PYTHON) flow/compare_lef.py $(ECO_BASE_LEF) $(HANDOFF_DIR)/ocm.lef

handoff_lef_base_bad: $(LAYOUT_DIR)/handoff/ocm.lef $(ECO_BASE_LEF)
	@mkdir -p $(HANDOFF_BAD_DIR)
	$(PYTHON) flow/compare_lef.py --move-pin tdi --output $(HANDOFF_BAD_DIR)/moved_pin.lef $(HANDOFF_DIR)/ocm.lef
	! $(PYTHON) flow/compare_lef.py $(ECO_BASE_LEF) $(HANDOFF_BAD_DIR)/moved_pin.lef > $(HANDOFF_BAD_DIR)/lef.log 2>&1
	grep '^lef FAIL: pin tdi' $(HANDOFF_BAD_DIR)/lef.log

# FROZEN EXCEPTIONS
# The sign-off holds every cell of the base in place. The gates that the netlist stage removed are
# the only exceptions, and their list is written from that stage's record.
signoff/ocm_eco1_removed.toml: $(LAYOUT_DIR)/eco_netlist.odb
	{ echo "# Gates of release 1.0 that the ECO removed, written by make from $(LAYOUT_DIR)/eco_removed.txt."; \
	  echo "[frozen]"; \
	  echo "reason = \"gates of the old fan-in cones of the changed register inputs, left without a load by the ECO and removed\""; \
	  echo "except = ["; \
	  awk '{ printf "    \"%s\",\n", $$1 }' $(LAYOUT_DIR)/eco_removed.txt; \
	  echo "]"; } > $@

# THE DEFECT ON RELEASE 1.0
# The patched bench runs on release 1.0's RTL, where it must fail as listed: the runs with counter
# events on the sum of the values read, reseq_drops on its accounting of drops, and the register runs
# on ID. The other runs must pass.
ECO_BASE_BENCH_DIR := $(LAYOUT_DIR)/bench_on_base
ECO_BASE_BENCH_FAILS := workload:reads.add.up codewords:reads.add.up frames:reads.add.up reseq:reads.add.up \
	ldpc:reads.add.up reseq_drops:FIFO.drops apb:read.of.0000 reset_core:read.of.0000 reset_split:read.of.0000

.PHONY: eco_bench_on_base
eco_bench_on_base: $(ECO_SOURCE_DIR)/design.json
	rm -rf $(ECO_BASE_BENCH_DIR) && mkdir -p $(ECO_BASE_BENCH_DIR)
	sed 's|^tb/ocm_tb.sv$$|$(ECO_SOURCE_DIR)/tb/ocm_tb.sv|' tb/ocm_tb.f > $(ECO_BASE_BENCH_DIR)/ocm_tb.f
	$(call bench_build,$(ECO_BASE_BENCH_DIR),$(ECO_BASE_BENCH_DIR)/ocm_tb.f)
	@status=0; while read -r line; do \
		name=$${line#+test=}; name=$${name%% *}; \
		$(ECO_BASE_BENCH_DIR)/obj/ocm_tb $$line +period_ns=1 > $(ECO_BASE_BENCH_DIR)/$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BASE_BENCH_DIR)/$$name.log | head -1); \
		printf '%-12s %s\n' "$$name" "$${verdict:-no verdict}"; \
		expected=""; for entry in $(ECO_BASE_BENCH_FAILS); do \
			[ "$${entry%%:*}" = "$$name" ] && expected="$${entry#*:}"; done; \
		if [ -n "$$expected" ]; then echo "$$verdict" | grep -qE "^BENCH FAIL .*$$expected" || status=1; \
		else [ "$$verdict" = "BENCH PASS" ] || status=1; fi; \
	done < tb/runs.txt; \
	if [ $$status -ne 0 ]; then echo "eco_bench_on_base: the runs did not fail as listed"; fi; exit $$status
