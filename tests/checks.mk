# NETLIST CHECKS
# Scan shift and memory BIST on a gate-level netlist. GATE_SIM, the command that runs one
# simulation, and the four-state reset check come from the simulator's include in tools/.
CHECK_NETLIST ?= build/ocm/final.v
CHECK_CHAINS ?= build/ocm/scan_chains.txt
CHECK_DIR ?= build/ocm/checks
CHECK_CELLS := $(CHECK_DIR)/cells.v
FLOW_HOME ?= /opt/orfs/flow
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BIST_FAULT ?= 2:200:211  # macro:address:bit of the stuck bit
PYTHON ?= python3

$(CHECK_CELLS): tests/cell_models.py
	$(PYTHON) tests/cell_models.py --kit $(CELL_MODEL_DIR) --output $@

.PHONY: scan_shift scan_shift_bad bist_netlist bist_netlist_bad

scan_shift: $(CHECK_CELLS) $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(PYTHON) tests/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --cells $(CHECK_CELLS) \
		--simulator "$(GATE_SIM)" --build $(CHECK_DIR)/scan_shift

# The same check on a copy whose chain 5 takes its scan input from chain 6 halfway along.
scan_shift_bad: $(CHECK_CELLS) $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(PYTHON) tests/cases/break_chain.py $(CHECK_NETLIST) $(CHECK_CHAINS) 5 $(CHECK_DIR)/cases/break_chain.v
	! $(PYTHON) tests/scan_shift.py --netlist $(CHECK_DIR)/cases/break_chain.v --chains $(CHECK_CHAINS) \
		--cells $(CHECK_CELLS) --simulator "$(GATE_SIM)" --build $(CHECK_DIR)/scan_shift_bad

bist_netlist: $(CHECK_CELLS) $(CHECK_NETLIST)
	$(PYTHON) tests/bist_netlist.py --netlist $(CHECK_NETLIST) --cells $(CHECK_CELLS) \
		--simulator "$(GATE_SIM)" --build $(CHECK_DIR)/bist_netlist --fault $(BIST_FAULT)

# The seeded fault must not pass as another macro's.
bist_netlist_bad: $(CHECK_CELLS) $(CHECK_NETLIST)
	! $(PYTHON) tests/bist_netlist.py --netlist $(CHECK_NETLIST) --cells $(CHECK_CELLS) \
		--simulator "$(GATE_SIM)" --build $(CHECK_DIR)/bist_netlist_bad $$(cat tests/cases/bist_wrong_macro.args)
