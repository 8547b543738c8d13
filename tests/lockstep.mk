# TWO-LANE DERIVATIVE: LOCKSTEP OF THE SURVIVING MUTANTS
# Each mutant runs beside the true RTL of the patched copy in one bench, which sees the true copy's
# outputs. Every output of the two copies is compared at both edges of clk, pclk and tck. The simulator's
# build step comes from tools/bench.mk.
LANES2_SOURCE_DIR ?= build/ocm_lanes2/src
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_LIMIT ?= 900
LOCKSTEP_SURVIVORS ?= word_gate_clock new_request

LOCKSTEP_PROBE_word_gate_clock := reseq_word
LOCKSTEP_PROBE_new_request := request
LOCKSTEP_PROBE_new_request_low := request
LOCKSTEP_PATCHES := $(foreach case,word_gate_clock new_request new_request_low,tests/cases/mutant_$(case).patch)
LOCKSTEP_STRESS := $(LOCKSTEP_DIR)/stress/tests/cases/reseq/desc.hex

# $(1) case, named after tests/cases/mutant_$(1).patch
define lockstep_build
	$(PYTHON) tests/lockstep.py prepare --source $(LANES2_SOURCE_DIR) --patch tests/cases/mutant_$(1).patch \
		--probe $(LOCKSTEP_PROBE_$(1)) --folder $(LOCKSTEP_DIR)/$(1)
	$(call bench_build,$(LOCKSTEP_DIR)/$(1),$(LOCKSTEP_DIR)/$(1)/ocm_tb.f)
endef

define lockstep_newline


endef

LOCKSTEP_RUN := $(PYTHON) tests/lockstep.py run --runs tb/runs.txt --stress $(LOCKSTEP_DIR)/stress --limit $(LOCKSTEP_LIMIT)

# STRESS CASE
# No plusarg of the bench sets the number or order of frames, so the case is generated from the model
# into a folder of its own, and the bench runs it as +test=reseq from there.
$(LOCKSTEP_STRESS): tests/lockstep.py model/gen_cases.py model/ocm_model.py
	rm -rf $(LOCKSTEP_DIR)/stress
	$(PYTHON) tests/lockstep.py stress --folder $(LOCKSTEP_DIR)/stress --frames 4000 --flow 5

# Every mutant is built before any runs, and each runs whatever the others' verdicts.
.PHONY: lanes2_lockstep lanes2_lockstep_bad
lanes2_lockstep: $(LANES2_SOURCE_DIR)/design.json $(LOCKSTEP_PATCHES) $(LOCKSTEP_STRESS)
	$(foreach case,$(LOCKSTEP_SURVIVORS),$(call lockstep_build,$(case))$(lockstep_newline))
	@status=0; \
	$(foreach case,$(LOCKSTEP_SURVIVORS),$(LOCKSTEP_RUN) --folder $(LOCKSTEP_DIR)/$(case) || status=1;) \
	exit $$status

# BAD CASE
# A mutant that the mutation check kills must make the lockstep or the bench fail in some run.
lanes2_lockstep_bad: $(LANES2_SOURCE_DIR)/design.json $(LOCKSTEP_PATCHES) $(LOCKSTEP_STRESS)
	$(call lockstep_build,new_request_low)
	@$(LOCKSTEP_RUN) --folder $(LOCKSTEP_DIR)/new_request_low --expect-difference
