# SIMULATOR
# Gate-level runs of the netlist checks. The cell models carry specify blocks for delays that the
# netlist has no SDF for, so they are switched off. The checks fill in {files} and {top}.
GATE_SIM ?= poppy sim -nospecify --threads 2 -f {files} --top {top}

# FOUR-STATE RESET CHECK
# Needs a four-state simulator that starts every flop at X.
.PHONY: reset_xcheck reset_xcheck_bad

reset_xcheck: $(CHECK_CELLS) $(CHECK_NETLIST)
	$(PYTHON) tests/reset_xcheck.py --netlist $(CHECK_NETLIST) --cells $(CHECK_CELLS) \
		--simulator "$(GATE_SIM)" --build $(CHECK_DIR)/reset_xcheck

# Both must fail: trst_n never asserted with tck stopped, and a reset synchronizer flop cut off rst_n.
reset_xcheck_bad: $(CHECK_CELLS) $(CHECK_NETLIST)
	! $(PYTHON) tests/reset_xcheck.py --netlist $(CHECK_NETLIST) --cells $(CHECK_CELLS) \
		--simulator "$(GATE_SIM)" --build $(CHECK_DIR)/reset_xcheck_trst_high --no-trst
	$(PYTHON) tests/cases/cut_reset.py $(CHECK_NETLIST) $(CHECK_DIR)/cases/cut_reset.v
	! $(PYTHON) tests/reset_xcheck.py --netlist $(CHECK_DIR)/cases/cut_reset.v --cells $(CHECK_CELLS) \
		--simulator "$(GATE_SIM)" --build $(CHECK_DIR)/reset_xcheck_cut_reset

# TESTBENCH IN THE SIMULATOR
# Every run of the bench, four-state, on the RTL.
.PHONY: bench-poppy
bench-poppy:
	@status=0; while read -r line; do \
		name=$${line#+test=}; name=$${name%% *}; \
		poppy sim -f tb/ocm_tb.f --top ocm_tb $$line +period_ns=1 > build/tb/poppy_$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' build/tb/poppy_$$name.log | tail -1); \
		echo "$$name $${verdict:-BENCH FAIL no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < tb/runs.txt; exit $$status
