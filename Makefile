# fosston-ocm: RTL to GDS for the level ocm
SHELL := /bin/bash
LANES ?= 1
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: all ci bench model-test cases synth signoff release early model clean

all: place

# CONTENT STAMPS
# A step is redone when the content of its sources changes, not their dates, so that a new checkout over a
# kept build folder starts nothing. A stamp holds the checksums of its sources and is written again only
# when they differ, and make then compares the step's outputs with the stamp's date.
# $(1) stamp file, $(2) sources.
define content_stamp
$(1): stamp_force
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: stamp_force
stamp_force:

include tools/synth.mk
include tools/layout.mk
include tools/equivalence.mk
include tools/bench.mk
# Release 2.1 repeats release 2.0's lockstep of the surviving mutants on its own patched copy. Its
# bench kills the mutant of the head-word clock gate, whose early load shows where an arrival takes the
# entry of the due head that it releases, so only the request mutant runs there.
ifeq ($(LEVEL),ocm_lanes2_spares)
LANES2_SOURCE_DIR := build/ocm_lanes2_spares/src
LOCKSTEP_DIR := build/ocm_lanes2_spares/lockstep
LOCKSTEP_SURVIVORS := new_request
endif
-include tests/lanes2_bench.mk
-include tests/lockstep.mk

# LEVELS
# ocm is release 1.0's layout. ocm_eco1 is the functional ECO of release 1.1 on its routed database,
# with its own build folder, checks and hand-off set. ocm_lanes2 is the two-lane derivative, laid out
# by the same stage scripts from its own synthesis. ocm_lanes2_spares is release 2.1, the derivative laid
# out again with spare cells. The metal-only rehearsal on release 2.1's first layout (flow/meco.mk,
# tests/meco_checks.mk) is no level of this build; it runs at the commit that the README names.
# Without LEVEL on the command line, signoff and release run every level.
ifeq ($(origin LEVEL),undefined)
EVERY_LEVEL := 1
endif
LEVEL ?= ocm
POWER_SOURCES := signoff/power_sources.toml
ifeq ($(LEVEL),ocm_eco1)
LAYOUT_DIR := build/ocm_eco1
CHECK_DIR := $(LAYOUT_DIR)/checks
CHECK_NETLIST := $(LAYOUT_DIR)/final.v
CHECK_CHAINS := $(LAYOUT_DIR)/scan_chains.txt
CHECK_START := build/ocm/scan_insert.def
IR_SOURCES := build/ocm/power_sources.toml
SIGNOFF_DIR := build/signoff/ocm_eco1
FULL_LOAD_POWER := $(SIGNOFF_DIR)/power/instances.tsv
SIGNOFF_INPUTS := signoff/ocm_eco1_removed.toml
include flow/eco.mk
include tools/eco.mk
else ifeq ($(LEVEL),ocm_lanes2)
include flow/lanes2.mk
include flow/layout.mk
CHECK_DIR := $(LAYOUT_DIR)/checks
CHECK_NETLIST := $(LAYOUT_DIR)/final.v
CHECK_CHAINS := $(LAYOUT_DIR)/scan_chains.txt
SIGNOFF_DIR := build/signoff/ocm_lanes2
FULL_LOAD_POWER := $(SIGNOFF_DIR)/power/instances.tsv
else ifeq ($(LEVEL),ocm_lanes2_spares)
include flow/spares.mk
include flow/layout.mk
CHECK_DIR := $(LAYOUT_DIR)/checks
CHECK_NETLIST := $(LAYOUT_DIR)/final.v
CHECK_CHAINS := $(LAYOUT_DIR)/scan_chains.txt
SIGNOFF_DIR := build/signoff/ocm_lanes2_spares
FULL_LOAD_POWER := $(SIGNOFF_DIR)/power/instances.tsv
SPARES_CHECKS := 1
else ifeq ($(LEVEL),ocm)
include flow/layout.mk
else
$(error LEVEL $(LEVEL) is not a level of this block)
endif
-include flow/handoff.mk
include tb/bench.mk
-include tests/checks.mk
-include tests/layout_checks.mk
-include tests/ir_checks.mk
ifdef SPARES_CHECKS
include tests/spares_checks.mk
include tests/reseq_compare.mk
endif
-include tools/gate_sim.mk
-include model/murphi/model.mk

synth: $(SYNTH_NETLIST)

# SIGN-OFF
# The first run of early needs no routed layout: constraints and taps on the placed design. CI does not
# lay out the ECOs, so their early runs take the patched copies' synthesized netlists, and judge no taps.
ifeq ($(LEVEL),ocm_eco1)
EARLY_INPUT := $(ECO_SYNTH_NETLIST)
else
EARLY_INPUT := $(LAYOUT_DIR)/detail_place.def
endif
early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT)

# The whole sign-off of the level on its routed design, then the project's own checks on the final
# netlist. The own checks run whatever the verdict, and make fails if either part does.
OWN_CHECKS := scan_shift scan_shift_bad bist_netlist bist_netlist_bad reset_xcheck reset_xcheck_bad \
	slvt_share slvt_share_bad final_utilization final_utilization_bad clock_skew clock_skew_bad \
	shift_ir shift_ir_bad handoff
ifeq ($(LEVEL),ocm_eco1)
OWN_CHECKS += base_def base_def_bad eco_verify eco_verify_bad eco_bench_on_base handoff_lef_base handoff_lef_base_bad
endif
ifeq ($(LEVEL),ocm_lanes2)
OWN_CHECKS += lanes2_lockstep lanes2_lockstep_bad
endif
ifeq ($(LEVEL),ocm_lanes2_spares)
OWN_CHECKS += lanes2_lockstep lanes2_lockstep_bad spare_check spare_check_bad revision_trace revision_trace_bad \
	revision_force revision_force_bad handoff_lef_base handoff_lef_base_bad full_load_ir full_load_ir_bad \
	reseq_compare reseq_compare_bad
endif
# A whole sign-off takes most of the machine's memory, so the levels' runs wait for each other on a lock.
# SIGNOFF_JOBS bounds its parallel tools: at the derivative's size each timing session takes 2.3 GB.
SIGNOFF_OPTIONS ?=
SIGNOFF_JOBS ?=
SIGNOFF_LOCK := build/signoff.lock
ifdef EVERY_LEVEL
# EVERY LEVEL
# Every level's layout to GDS first, then the sign-offs, so that a layout stage never runs beside a
# whole sign-off: on a 47 GB machine the two together ran out of memory. Timing repair and global routing
# take 16 to 19 GB each and a whole sign-off on eight jobs 29 GB, so the layouts run one at a time, in
# the order that their databases need. Then each level's whole sign-off and own checks, one whole
# sign-off at a time (the lock), with one level's own checks beside the next level's sign-off, whose
# tools SIGNOFF_JOBS bounds (8 unless given). Peak memory and wall time of each stage, sign-off and set
# of own checks are written under memory/ (run record "Release 2.1: the every-level run"). make fails
# if any level fails.
LEVELS := ocm ocm_eco1 ocm_lanes2 ocm_lanes2_spares
LAYOUT_JOBS ?= 1
LEVEL_JOBS ?= 2
.PHONY: layouts $(LEVELS:%=layout-%) $(LEVELS:%=signoff-%) floorplan-ocm floorplan-ocm_lanes2
signoff:
	@mkdir -p build/memory
	$(PYTHON) flow/peak_memory.py --output build/memory/layouts.txt -- \
		$(MAKE) -j$(LAYOUT_JOBS) --output-sync=recurse layouts
	$(PYTHON) flow/peak_memory.py --output build/memory/signoffs.txt -- \
		$(MAKE) -k -j$(LEVEL_JOBS) --output-sync=recurse $(LEVELS:%=signoff-%)

layouts: $(LEVELS:%=layout-%)

floorplan-ocm:
	$(MAKE) -j1 LEVEL=ocm floorplan

floorplan-ocm_lanes2: floorplan-ocm
	$(MAKE) -j1 LEVEL=ocm_lanes2 floorplan

layout-ocm: floorplan-ocm
layout-ocm_lanes2 layout-ocm_lanes2_spares: floorplan-ocm_lanes2
layout-ocm_eco1: layout-ocm
# Release 1.0's and 2.0's abstracts are the references of later levels' own checks, so they are written here.
LAYOUT_GOALS_ocm := build/ocm/handoff/ocm.lef
LAYOUT_GOALS_ocm_lanes2 := build/ocm_lanes2/handoff/ocm.lef
$(LEVELS:%=layout-%): layout-%:
	$(MAKE) -j1 LEVEL=$* layout $(LAYOUT_GOALS_$*)

$(LEVELS:%=signoff-%): signoff-%:
	$(MAKE) -j1 LEVEL=$* signoff SIGNOFF_JOBS=$(or $(SIGNOFF_JOBS),8)
else
signoff: layout $(POWER_SOURCES) $(SIGNOFF_INPUTS)
	@mkdir -p $(dir $(SIGNOFF_LOCK)) build/memory
	status=0; flock $(SIGNOFF_LOCK) $(PYTHON) flow/peak_memory.py --output build/memory/signoff_$(LEVEL).txt -- \
		signoff run signoff/$(LEVEL).toml $(SIGNOFF_OPTIONS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) || status=1; \
	$(PYTHON) flow/peak_memory.py --output build/memory/checks_$(LEVEL).txt -- $(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status
endif

# A release is the same run under the release bars, where nothing may stand open.
release:
	$(MAKE) signoff SIGNOFF_OPTIONS=--release

ifeq ($(LEVEL),ocm)
# RELEASE 1.1
# The ECO starts from release 1.0's routed database, which the level ocm rebuilds first.
.PHONY: eco eco_signoff eco_release
eco: layout
	$(MAKE) LEVEL=ocm_eco1 layout eco_verify eco_verify_bad

eco_signoff: layout
	$(MAKE) LEVEL=ocm_eco1 signoff

eco_release: layout
	$(MAKE) LEVEL=ocm_eco1 signoff SIGNOFF_OPTIONS=--release
endif

# CONTINUOUS INTEGRATION
# Release 1.0's placement and release 2.0's floorplan first, since the later levels take their pin order
# and outline from them. Then one branch a level, side by side: release 1.0's bench, target check,
# equivalence proof and early sign-off run; the early run of release 1.1's ECO on its patched copy's
# netlist, with the copy's lock, design and bench; for release 2.0
# and release 2.1 each, the placement, target check, equivalence proof of the placed netlist against the
# patched copy, early run, and the lock, design, bench, coverage and goal checks of the frozen RTL with
# the die measured on the placed DEF (mutants on release 2.0's). A failing step stops its branch and
# fails the run, and the last line counts the steps when all passed.
CI_STEPS := model-test place sign-off-function check_targets check_targets_bad equivalence early \
	eco-early eco-function lanes2-place lanes2-check_targets lanes2-check_targets_bad lanes2-equivalence \
	lanes2-early lanes2-function spares-place spares-check_targets spares-check_targets_bad \
	spares-equivalence spares-early spares-function
.PHONY: ci-ocm ci-eco1 ci-lanes2 ci-spares
ci: model-test
	$(MAKE) place
	$(MAKE) LEVEL=ocm_lanes2 floorplan
	$(MAKE) -j4 --output-sync=target ci-ocm ci-eco1 ci-lanes2 ci-spares
	@echo "$(words $(CI_STEPS)) passed, 0 failed"

ci-ocm:
	signoff run signoff/ocm.toml --only lock,design,bench,coverage,mutants
	$(MAKE) check_targets check_targets_bad
	$(MAKE) equivalence
	$(MAKE) early

ci-eco1:
	$(MAKE) LEVEL=ocm_eco1 early
	signoff run signoff/ocm_eco1.toml --only lock,design,bench

ci-lanes2:
	$(MAKE) LEVEL=ocm_lanes2 place
	$(MAKE) LEVEL=ocm_lanes2 check_targets check_targets_bad
	$(MAKE) LEVEL=ocm_lanes2 lanes2_equivalence
	$(MAKE) LEVEL=ocm_lanes2 early
	signoff run signoff/ocm_lanes2.toml --only lock,design,bench,coverage,mutants,placement,goals \
		-D layout=build/ocm_lanes2/detail_place.def

ci-spares:
	$(MAKE) LEVEL=ocm_lanes2_spares place
	$(MAKE) LEVEL=ocm_lanes2_spares check_targets check_targets_bad
	$(MAKE) LEVEL=ocm_lanes2_spares spares_equivalence
	$(MAKE) LEVEL=ocm_lanes2_spares early
	signoff run signoff/ocm_lanes2_spares.toml --only lock,design,bench,coverage,placement,goals \
		-D layout=build/ocm_lanes2_spares/detail_place.def

clean:
	rm -rf build/*

# The sign-off configuration takes the bump feed points that the power grid stage writes. The ECO
# keeps the base's grid and this file.
ifeq ($(LEVEL),ocm)
signoff/power_sources.toml: $(LAYOUT_DIR)/power_grid.odb
	{ echo "# Bump feed points of the power grid stage, copied from $(LAYOUT_DIR)/power_sources.toml by make."; \
	  cat $(LAYOUT_DIR)/power_sources.toml; } > $@
endif
