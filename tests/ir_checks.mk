# STATIC IR DROP
# Drop per rail at 1.25 times the power of scan shift, or of full load, fed at the bump feed points
# of the power grid stage. The targets name none of the layout's files as a prerequisite, so that
# they never start a layout stage. Include after tests/checks.mk.
CHECK_DB ?= $(LAYOUT_DIR)/final.odb
IR_SOURCES ?= $(LAYOUT_DIR)/power_sources.toml
IR_DIR ?= $(CHECK_DIR)/ir
IR_THREADS ?= 4
IR_DUMP_CYCLES ?= 256
FULL_LOAD_POWER ?= build/signoff/ocm/power/instances.tsv

# Limits of "Specification of ocm", "Power and IR"
IR_SCALE := 1.25
IR_LIMIT_PCT := 3.0
IR_SUPPLY_V := 0.7
IR_SRAM_MW := fakeram7_256x256 6.0 fakeram_256x128 2.0 fakeram_256x64 2.0

# $(1) case, $(2) per-instance power table, $(3) feed points. Leaves the exit code in status.
static_ir = IR_CASE=$(1) IR_POWER=$(2) IR_SOURCES=$(3) IR_DB=$(CHECK_DB) IR_DIR=$(IR_DIR) IR_THREADS=$(IR_THREADS) \
	IR_SCALE=$(IR_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_SUPPLY_V=$(IR_SUPPLY_V) IR_SRAM_MW="$(IR_SRAM_MW)" \
	$(LAYOUT) tests/static_ir.tcl > $(IR_DIR)/$(1).log 2>&1; status=$$?; \
	if grep -q '^IR RESULTS' $(IR_DIR)/$(1).log; then sed -n '/^IR RESULTS/,$$p' $(IR_DIR)/$(1).log; \
	else tail -20 $(IR_DIR)/$(1).log; fi

# The same with the feed points of one bump a rail (20 um pads), the one nearest the middle of the
# die. It passes only on the check's own FAIL line, so that a crash does not count as the refusal.
static_ir_bad = $(PYTHON) tests/cases/one_bump.py $(IR_SOURCES) $(IR_DIR)/one_bump.toml --pad 20 && \
	$(call static_ir,$(1),$(2),$(IR_DIR)/one_bump.toml); \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL static IR $(1) ' $(IR_DIR)/$(1).log; then \
		echo "$(1): expected FAIL static IR $(1)"; exit 1; fi

# BUMP ALIGNMENTS
# A level that lists IR_ALIGNMENTS is checked at each, on the feed points that the power grid stage
# writes beside IR_SOURCES, and fails if any alignment fails. The run on the sign-off's own feed points
# keeps the case's name, whose log and voltage files the hand-off report reads, and the others add the
# alignment to it.
IR_ALIGNMENTS ?=
IR_ALIGNMENT_SOURCES ?= $(basename $(IR_SOURCES))_%.toml

# $(1) case, $(2) per-instance power table, $(3) feed points with % for the alignment. Leaves the exit
# code in failed and a table of every alignment's drop in CASE_alignments.log.
static_ir_aligned = failed=0; runs=""; \
	for alignment in $(IR_ALIGNMENTS); do \
		sources=$(subst %,$$alignment,$(3)); \
		if cmp -s $$sources $(IR_SOURCES); then name=$(1); else name=$(1)_$$alignment; fi; \
		$(call static_ir,$$name,$(2),$$sources); \
		if [ $$status -ne 0 ]; then failed=1; fi; \
		runs="$$runs $$alignment=$(IR_DIR)/$$name.log"; \
	done; \
	$(PYTHON) tests/ir_alignments.py --case $(1) $$runs > $(IR_DIR)/$(1)_alignments.log || failed=1; \
	cat $(IR_DIR)/$(1)_alignments.log

# One bump a rail at the first alignment only, the others as they are. The target must fail on that
# alignment's own FAIL line and the summary's.
IR_BAD_ALIGNMENT ?= $(firstword $(IR_ALIGNMENTS))
static_ir_aligned_bad = rm -rf $(IR_DIR)/$(1)_sources; mkdir -p $(IR_DIR)/$(1)_sources; \
	for alignment in $(IR_ALIGNMENTS); do \
		cp $(subst %,$$alignment,$(IR_ALIGNMENT_SOURCES)) $(IR_DIR)/$(1)_sources/$$alignment.toml || exit 1; \
	done; \
	$(PYTHON) tests/cases/one_bump.py $(subst %,$(IR_BAD_ALIGNMENT),$(IR_ALIGNMENT_SOURCES)) \
		$(IR_DIR)/$(1)_sources/$(IR_BAD_ALIGNMENT).toml --pad 20 || exit 1; \
	$(call static_ir_aligned,$(1),$(2),$(IR_DIR)/$(1)_sources/%.toml); \
	if [ $$failed -eq 0 ] || ! grep -q '^FAIL static IR $(1)_$(IR_BAD_ALIGNMENT) ' $(IR_DIR)/$(1)_$(IR_BAD_ALIGNMENT).log \
		|| ! grep -q '^FAIL static IR $(1) at .*$(IR_BAD_ALIGNMENT)' $(IR_DIR)/$(1)_alignments.log; then \
		echo "$(1): expected FAIL static IR $(1) at $(IR_BAD_ALIGNMENT)"; exit 1; fi

.PHONY: shift_power shift_ir shift_ir_bad full_load_ir full_load_ir_bad

# SHIFT
# The scan shift check with a dump of its last cycles, then the power of each instance.
shift_power: $(CHECK_CELLS)
	@mkdir -p $(IR_DIR)
	$(PYTHON) tests/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --cells $(CHECK_CELLS) \
		--simulator "$(GATE_SIM)" --build $(IR_DIR)/scan_shift --dump $(IR_DIR)/shift.vcd \
		--dump-cycles $(IR_DUMP_CYCLES) > $(IR_DIR)/scan_shift.log 2>&1 || (tail -20 $(IR_DIR)/scan_shift.log; exit 1)
	grep '^scan shift' $(IR_DIR)/scan_shift.log
	IR_POWER=$(IR_DIR)/shift_power.tsv IR_ACTIVITY=$(IR_DIR)/shift.vcd IR_SCOPE=scan_shift_tb/dut IR_DB=$(CHECK_DB) \
		IR_THREADS=$(IR_THREADS) IR_SRAM_MW="$(IR_SRAM_MW)" $(LAYOUT) tests/shift_power.tcl \
		> $(IR_DIR)/shift_power.log 2>&1 || (tail -20 $(IR_DIR)/shift_power.log; exit 1)
	grep '^shift power' $(IR_DIR)/shift_power.log

ifeq ($(IR_ALIGNMENTS),)
shift_ir: shift_power
	$(call static_ir,shift,$(IR_DIR)/shift_power.tsv,$(IR_SOURCES)); exit $$status

shift_ir_bad: shift_power
	$(call static_ir_bad,shift_one_bump,$(IR_DIR)/shift_power.tsv)
else
shift_ir: shift_power
	$(call static_ir_aligned,shift,$(IR_DIR)/shift_power.tsv,$(IR_ALIGNMENT_SOURCES)); exit $$failed

shift_ir_bad: shift_power
	$(call static_ir_aligned_bad,shift_one_bump,$(IR_DIR)/shift_power.tsv)
endif

# FULL LOAD
# The per-instance power of the full-load workload, as the sign-off's power check writes it.
ifeq ($(IR_ALIGNMENTS),)
full_load_ir:
	@mkdir -p $(IR_DIR)
	$(call static_ir,full_load,$(FULL_LOAD_POWER),$(IR_SOURCES)); exit $$status

full_load_ir_bad:
	@mkdir -p $(IR_DIR)
	$(call static_ir_bad,full_load_one_bump,$(FULL_LOAD_POWER))
else
full_load_ir:
	@mkdir -p $(IR_DIR)
	$(call static_ir_aligned,full_load,$(FULL_LOAD_POWER),$(IR_ALIGNMENT_SOURCES)); exit $$failed

full_load_ir_bad:
	@mkdir -p $(IR_DIR)
	$(call static_ir_aligned_bad,full_load_one_bump,$(FULL_LOAD_POWER))
endif
