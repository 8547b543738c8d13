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
include flow/layout.mk
-include flow/handoff.mk
include tools/equivalence.mk
include tb/bench.mk
-include tests/checks.mk
-include tests/layout_checks.mk
-include tests/ir_checks.mk
-include tools/gate_sim.mk
-include model/murphi/model.mk

synth: $(SYNTH_NETLIST)

# SIGN-OFF
# The first run of early needs no routed layout: constraints and taps on the placed design.
early: $(LAYOUT_DIR)/detail_place.def
	signoff run signoff/ocm.toml --early $(LAYOUT_DIR)/detail_place.def

# The whole sign-off on the routed design, then the project's own checks on the final netlist.
# The own checks run whatever the verdict, and make fails if either part does.
OWN_CHECKS := scan_shift scan_shift_bad bist_netlist bist_netlist_bad reset_xcheck reset_xcheck_bad \
	slvt_share slvt_share_bad final_utilization final_utilization_bad clock_skew clock_skew_bad \
	shift_ir shift_ir_bad handoff
SIGNOFF_OPTIONS ?=
signoff: layout signoff/power_sources.toml
	status=0; signoff run signoff/ocm.toml $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; exit $$status

# A release is the same run under the release bars, where nothing may stand open.
release:
	$(MAKE) signoff SIGNOFF_OPTIONS=--release

# CONTINUOUS INTEGRATION
# Bench and lock first, then the flow through placement with its own checks.
# Make stops at the first step that fails, so the last line counts the steps when all passed.
CI_STEPS := model-test sign-off-function place check_targets check_targets_bad equivalence early
ci: model-test
	signoff run signoff/ocm.toml --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) check_targets check_targets_bad
	$(MAKE) equivalence
	$(MAKE) early
	@echo "$(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf build/*

# The sign-off configuration takes the bump feed points that the power grid stage writes.
signoff/power_sources.toml: $(LAYOUT_DIR)/power_grid.odb
	{ echo "# Bump feed points of the power grid stage, copied from $(LAYOUT_DIR)/power_sources.toml by make."; \
	  cat $(LAYOUT_DIR)/power_sources.toml; } > $@
