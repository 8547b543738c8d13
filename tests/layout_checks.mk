# LAYOUT CHECKS
# SLVT share, utilization and clock trees of the final layout. The targets read the layout as it
# stands and name none of its files as a prerequisite, so that they never start a layout stage.
CHECK_DEF ?= $(LAYOUT_DIR)/final.def
CHECK_DB ?= $(LAYOUT_DIR)/final.odb
CHECK_START ?= $(LAYOUT_DIR)/scan_insert.def
CHECK_DIR ?= build/ocm/checks
PYTHON ?= python3

# Runs a check on a broken input. It passes only if the check exits non-zero with the FAIL line given,
# so that a crash or a missing file does not count as the expected refusal.
define expect_fail
	@mkdir -p $(CHECK_DIR)
	$(1) > $(CHECK_DIR)/$(2).log 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR)' $(CHECK_DIR)/$(2).log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL $(3)' $(CHECK_DIR)/$(2).log; then \
		tail -20 $(CHECK_DIR)/$(2).log; echo "$(2): expected FAIL $(3)"; exit 1; fi
endef

.PHONY: slvt_share slvt_share_bad final_utilization final_utilization_bad clock_skew clock_skew_bad

slvt_share:
	$(PYTHON) tests/slvt_share.py --def $(CHECK_DEF)

# Every RVT and LVT logic cell swapped for its SLVT twin
slvt_share_bad:
	@mkdir -p $(CHECK_DIR)/cases
	$(PYTHON) tests/cases/all_slvt.py $(CHECK_DEF) $(CHECK_DIR)/cases/all_slvt.def
	$(call expect_fail,$(PYTHON) tests/slvt_share.py --def $(CHECK_DIR)/cases/all_slvt.def,slvt_share_bad,SLVT share)

# Leave CHECK_START empty to skip the starting utilization.
final_utilization:
	$(PYTHON) tests/utilization.py --def $(CHECK_DEF) $(if $(CHECK_START),--start $(CHECK_START))

# The same cells in the lower 70% of the core's rows
final_utilization_bad:
	@mkdir -p $(CHECK_DIR)/cases
	$(PYTHON) tests/cases/shrink_core.py $(CHECK_DEF) 0.7 $(CHECK_DIR)/cases/shrink_core.def
	$(call expect_fail,$(PYTHON) tests/utilization.py --def $(CHECK_DIR)/cases/shrink_core.def,final_utilization_bad,final utilization)

clock_skew:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_DIR=$(CHECK_DIR)/clock_skew $(LAYOUT) tests/clock_skew.tcl > $(CHECK_DIR)/clock_skew.log 2>&1 \
		|| (tail -20 $(CHECK_DIR)/clock_skew.log; exit 1)
	sed -n '/^clock arrival/,$$p' $(CHECK_DIR)/clock_skew.log

# One clk register behind eight buffers, placed and routed in a copy of the database
SLOW_CLOCK_DB = $(CHECK_DIR)/cases/slow_clock_pin.odb
clock_skew_bad:
	@mkdir -p $(CHECK_DIR)/cases
	CASE_SOURCE=$(CHECK_DB) CASE_TARGET=$(SLOW_CLOCK_DB) $(LAYOUT) tests/cases/slow_clock_pin.tcl \
		> $(CHECK_DIR)/cases/slow_clock_pin.log 2>&1 || (tail -20 $(CHECK_DIR)/cases/slow_clock_pin.log; exit 1)
	grep behind $(CHECK_DIR)/cases/slow_clock_pin.log
	$(call expect_fail,CHECK_DB=$(SLOW_CLOCK_DB) CHECK_DIR=$(CHECK_DIR)/clock_skew_bad $(LAYOUT) tests/clock_skew.tcl,clock_skew_bad,clk register skew)
