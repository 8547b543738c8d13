# TESTBENCH IN THE SIMULATOR
# The simulator builds the bench into a binary from Verilator's options, and the binary takes each run's
# plusargs. Included by the top Makefile ahead of the levels.
BENCH_OPTIONS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module ocm_tb

# $(1) folder, $(2) file list. The binary is $(1)/obj/ocm_tb. The simulator keeps files of its own in
# obj, so the folder is built anew each time.
define bench_build
	@mkdir -p $(1)
	rm -rf $(1)/obj
	poppy verilate $(BENCH_OPTIONS) -Mdir $(1)/obj -o ocm_tb -f $(2) > $(1)/build.log 2>&1 \
		|| (tail -20 $(1)/build.log; echo "bench build failed, see $(1)/build.log"; exit 1)
	test -x $(1)/obj/ocm_tb
endef

# RUNS ON THE RTL
BENCH_SIM_DIR ?= build/tb_sim

.PHONY: bench-sim
bench-sim:
	$(call bench_build,$(BENCH_SIM_DIR),tb/ocm_tb.f)
	@status=0; runs=0; while read -r line || [ -n "$$line" ]; do \
		[ -n "$$line" ] || continue; \
		name=$${line#+test=}; name=$${name%% *}; runs=$$((runs + 1)); \
		start=$$(date +%s.%N); \
		$(BENCH_SIM_DIR)/obj/ocm_tb $$line +period_ns=1 > $(BENCH_SIM_DIR)/$$name.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_SIM_DIR)/$$name.log | tail -1); \
		grep '^FIGURE' $(BENCH_SIM_DIR)/$$name.log; \
		printf '%-12s %6.1f s  %s\n' "$$name" "$$(echo "$$end - $$start" | bc)" "$${verdict:-BENCH FAIL no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < tb/runs.txt; \
	[ $$runs -gt 0 ] || { echo "bench-sim: no run in tb/runs.txt"; status=1; }; \
	exit $$status
