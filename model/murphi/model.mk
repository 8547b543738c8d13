# Murphi models of the resequencer, run outside CI with: make model

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := reseq_messages reseq_pipeline
RUMUR_FLAGS := --threads 2 --pack-state off

.PHONY: model

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	$(MODEL_BUILD)/reseq_messages
	$(MODEL_BUILD)/reseq_pipeline

$(MODEL_BUILD)/reseq_messages.c: $(MODEL_SOURCE)/reseq_messages.m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

# The drain check rule puts the state back, so stuttering is expected here. The full space does not
# finish in ten minutes, so the search stops 17 cycles after reset. An arrival takes three cycles, so
# by then five arrivals have been picked, and an in-order arrival can meet a stale copy with an entry
# behind it. It runs on one thread, because only a breadth-first search reaches every state within
# the bound, and with two threads each run explores a different part of it.
$(MODEL_BUILD)/reseq_pipeline.c: $(MODEL_SOURCE)/reseq_pipeline.m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --threads 1 --deadlock-detection off --bound 17 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O3 -mcx16 -o $@ $< -lpthread
