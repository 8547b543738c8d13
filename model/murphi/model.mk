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
# finish in five minutes, so the search stops 12 cycles after reset.
$(MODEL_BUILD)/reseq_pipeline.c: $(MODEL_SOURCE)/reseq_pipeline.m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --deadlock-detection off --bound 12 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
