# RESEQUENCER ALONE
# Release 2.1's resequencer at its frame input: the rate cases (a chain of releases, a full pool) with no
# FIFO drop, and random traffic, whose releases at a low rate equal those of the resequencer of releases
# 1.0 to 2.0 (rtl/ocm_reseq.sv). Traffic that loses no number must also give the same releases at a frame
# every 3 cycles as at a low rate. The bad case runs the same checks on that resequencer, which drops frames
# in the rate cases and must fail. Include after flow/spares.mk.
RESEQ_COMPARE_DIR := $(SPARES_DIR)/reseq_compare
RESEQ_COMPARE_SUPPORT := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v rtl/ocm_pkg.sv rtl/clock_gate.sv \
	rtl/sram_256x64.sv
RESEQ_COMPARE_BUILD = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module reseq_compare_tb \
	-Mdir $(1) -o sim $(2) tests/reseq_compare_tb.sv > $(1).log 2>&1 || (tail -20 $(1).log; exit 1)

.PHONY: reseq_compare reseq_compare_bad

$(RESEQ_COMPARE_DIR)/new/sim: tests/reseq_compare_tb.sv $(SPARES_SOURCE_DIR)/design.json
	mkdir -p $(RESEQ_COMPARE_DIR)
	$(call RESEQ_COMPARE_BUILD,$(RESEQ_COMPARE_DIR)/new,$(RESEQ_COMPARE_SUPPORT:%=$(SPARES_SOURCE_DIR)/%) \
		$(SPARES_SOURCE_DIR)/rtl/ocm_reseq.sv)

$(RESEQ_COMPARE_DIR)/old/sim: tests/reseq_compare_tb.sv rtl/ocm_reseq.sv
	mkdir -p $(RESEQ_COMPARE_DIR)
	$(call RESEQ_COMPARE_BUILD,$(RESEQ_COMPARE_DIR)/old,$(RESEQ_COMPARE_SUPPORT) rtl/ocm_reseq.sv)

reseq_compare: $(RESEQ_COMPARE_DIR)/new/sim $(RESEQ_COMPARE_DIR)/old/sim
	$(PYTHON) tests/reseq_compare.py --sim $(RESEQ_COMPARE_DIR)/new/sim --reference $(RESEQ_COMPARE_DIR)/old/sim \
		--dir $(RESEQ_COMPARE_DIR)/runs > $(RESEQ_COMPARE_DIR)/runs.log 2>&1; status=$$?; cat $(RESEQ_COMPARE_DIR)/runs.log; \
	exit $$status

reseq_compare_bad: $(RESEQ_COMPARE_DIR)/old/sim
	$(PYTHON) tests/reseq_compare.py --sim $(RESEQ_COMPARE_DIR)/old/sim --reference $(RESEQ_COMPARE_DIR)/old/sim \
		--dir $(RESEQ_COMPARE_DIR)/bad > $(RESEQ_COMPARE_DIR)/bad.log 2>&1; status=$$?; grep '^chain\|^full_pool\|^RESEQ' $(RESEQ_COMPARE_DIR)/bad.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL chain, a frame every 3 cycles' $(RESEQ_COMPARE_DIR)/bad.log; then \
		echo "reseq_compare_bad: expected the rate cases to fail on the resequencer of releases 1.0 to 2.0"; exit 1; fi
