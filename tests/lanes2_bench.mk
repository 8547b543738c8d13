# TWO-LANE DERIVATIVE: BENCH RUNS
# The bench runs on the derivative's patched copy, whose file list is the copy's own with its folder in
# front. The simulator's build step comes from tools/bench.mk.
LANES2_SOURCE_DIR ?= build/ocm_lanes2/src
LANES2_BENCH_DIR ?= build/ocm_lanes2/bench
LANES2_STALL_DIR ?= build/ocm_lanes2/stall_case

# $(1) copy with rtl/ and tb/, $(2) file list to write
define lanes2_file_list
	sed -E 's|^([^-+/].*)$$|$(1)/\1|' $(1)/tb/ocm_tb.f > $(2)
endef

# Every run of tb/runs.txt, all of which must pass
.PHONY: lanes2_bench lanes2_stall_case
lanes2_bench: $(LANES2_SOURCE_DIR)/design.json
	rm -rf $(LANES2_BENCH_DIR) && mkdir -p $(LANES2_BENCH_DIR)
	$(call lanes2_file_list,$(LANES2_SOURCE_DIR),$(LANES2_BENCH_DIR)/ocm_tb.f)
	$(call bench_build,$(LANES2_BENCH_DIR),$(LANES2_BENCH_DIR)/ocm_tb.f)
	@status=0; runs=0; while read -r line || [ -n "$$line" ]; do \
		[ -n "$$line" ] || continue; \
		name=$${line#+test=}; name=$${name%% *}; runs=$$((runs + 1)); \
		$(LANES2_BENCH_DIR)/obj/ocm_tb $$line +period_ns=1 > $(LANES2_BENCH_DIR)/$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(LANES2_BENCH_DIR)/$$name.log | tail -1); \
		grep '^FIGURE' $(LANES2_BENCH_DIR)/$$name.log; \
		printf '%-12s %s\n' "$$name" "$${verdict:-BENCH FAIL no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < tb/runs.txt; \
	[ $$runs -gt 0 ] || { echo "lanes2_bench: no run in tb/runs.txt"; status=1; }; \
	exit $$status

# STALL CASE
# Ingress holds each beat that opens a codeword for one cycle. The workload's stall figure must show it,
# and a log without the figure fails.
lanes2_stall_case: $(LANES2_SOURCE_DIR)/design.json tests/cases/switch_stall.patch
	rm -rf $(LANES2_STALL_DIR) && mkdir -p $(LANES2_STALL_DIR)/src
	cp -r $(LANES2_SOURCE_DIR)/rtl $(LANES2_SOURCE_DIR)/tb $(LANES2_STALL_DIR)/src/
	patch -d $(LANES2_STALL_DIR)/src -p1 --no-backup-if-mismatch < tests/cases/switch_stall.patch
	$(call lanes2_file_list,$(LANES2_STALL_DIR)/src,$(LANES2_STALL_DIR)/ocm_tb.f)
	$(call bench_build,$(LANES2_STALL_DIR),$(LANES2_STALL_DIR)/ocm_tb.f)
	$(LANES2_STALL_DIR)/obj/ocm_tb +test=workload +period_ns=1 > $(LANES2_STALL_DIR)/workload.log 2>&1 || true
	@grep -E '^(FIGURE|BENCH)' $(LANES2_STALL_DIR)/workload.log || true
	@stalls=$$(awk '$$1 == "FIGURE" && $$2 == "ingress_stall_cycles" { print $$3 }' $(LANES2_STALL_DIR)/workload.log); \
	case "$$stalls" in ''|*[!0-9]*) echo "lanes2_stall_case: no ingress_stall_cycles figure in the workload log"; exit 1 ;; esac; \
	[ "$$stalls" -gt 0 ] || { echo "lanes2_stall_case: 0 ingress stall cycles with a hold-off at every codeword start"; exit 1; }
