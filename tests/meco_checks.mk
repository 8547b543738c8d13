# METAL REVISION 1: THE PATCHED BENCH ON RELEASE 2.1
# The rehearsal's bench must fail on release 2.1's RTL in the runs that read the new register (0x001C) or
# the revision (0x0018), each on that read, and pass in the others.
MECO_BASE_BENCH_DIR := $(LAYOUT_DIR)/bench_on_base
MECO_BASE_SOURCE_DIR := build/ocm_lanes2_spares/src
MECO_BASE_BENCH_FAILS := apb:read.of.0018 workload:read.of.001c orders:read.of.001c codewords:read.of.001c \
	frames:read.of.001c reseq:read.of.001c reseq_drops:read.of.001c

$(MECO_BASE_SOURCE_DIR)/design.json:
	$(MAKE) LEVEL=ocm_lanes2_spares spares_source

.PHONY: meco_bench_on_base
meco_bench_on_base: $(MECO_SOURCE_DIR)/design.json $(MECO_BASE_SOURCE_DIR)/design.json
	rm -rf $(MECO_BASE_BENCH_DIR) && mkdir -p $(MECO_BASE_BENCH_DIR)
	sed -e 's|^rtl/|$(MECO_BASE_SOURCE_DIR)/rtl/|' -e 's|^tb/ocm_tb.sv$$|$(MECO_SOURCE_DIR)/tb/ocm_tb.sv|' \
		-e 's|^tb/models/|$(MECO_BASE_SOURCE_DIR)/tb/models/|' $(MECO_SOURCE_DIR)/tb/ocm_tb.f > $(MECO_BASE_BENCH_DIR)/ocm_tb.f
	$(call bench_build,$(MECO_BASE_BENCH_DIR),$(MECO_BASE_BENCH_DIR)/ocm_tb.f)
	@status=0; while read -r line; do \
		name=$${line#+test=}; name=$${name%% *}; \
		$(MECO_BASE_BENCH_DIR)/obj/ocm_tb $$line +period_ns=1 > $(MECO_BASE_BENCH_DIR)/$$name.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(MECO_BASE_BENCH_DIR)/$$name.log | head -1); \
		printf '%-12s %s\n' "$$name" "$${verdict:-no verdict}"; \
		expected=""; for entry in $(MECO_BASE_BENCH_FAILS); do \
			[ "$${entry%%:*}" = "$$name" ] && expected="$${entry#*:}"; done; \
		if [ -n "$$expected" ]; then echo "$$verdict" | grep -qE "^BENCH FAIL .*$$expected" || status=1; \
		else [ "$$verdict" = "BENCH PASS" ] || status=1; fi; \
	done < tb/runs.txt; \
	if [ $$status -ne 0 ]; then echo "meco_bench_on_base: the rehearsal's bench did not fail on release 2.1 as listed"; fi; \
	exit $$status
