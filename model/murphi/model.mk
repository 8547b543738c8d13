# Murphi models of the resequencer, run outside CI with: make model

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := reseq_messages reseq_pipeline
RUMUR_FLAGS := --threads 2 --pack-state off

# The verifiers run about twice as fast built with clang as with gcc, which the pipeline model needs
# to finish within five minutes. cc is taken where no clang is installed.
MODEL_CC ?= $(firstword $(wildcard $(addprefix /usr/bin/,clang clang-19 clang-14)) cc)

.PHONY: model

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	$(MODEL_BUILD)/reseq_messages
	$(MODEL_BUILD)/reseq_pipeline

$(MODEL_BUILD)/reseq_messages.c: $(MODEL_SOURCE)/reseq_messages.m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

# The drain check rule puts the state back, so stuttering is expected here. The full space does not
# finish in ten minutes, so the search stops 19 cycles after reset. An arrival takes three cycles, so
# by then six arrivals have been picked: the sixth can find the pool full while another flow's head
# is due, and an in-order arrival can meet a stale copy with an entry behind it. Past the bound only
# the quiet cycles of the drain check are run, and the pool of two entries holds no stale copy with
# the expected number behind it beside a tail on the other channel. The search runs on one thread,
# because each thread keeps its own queue, so with more threads a state can first be reached along
# a longer path and the states behind it fall outside the bound.
$(MODEL_BUILD)/reseq_pipeline.c: $(MODEL_SOURCE)/reseq_pipeline.m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --threads 1 --deadlock-detection off --bound 19 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O3 -mcx16 -o $@ $< -lpthread
