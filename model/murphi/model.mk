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
# finish in ten minutes, and the spill list adds to every state in which an arrival waits with a
# frame behind it, so the search stops 16 cycles after reset. By then five arrivals have been
# picked, and an in-order arrival can meet a stale copy with an entry behind it. An arrival that
# finds the pool full while another flow's head is due, a spill list of two entries, a reload and a
# spill head forwarded from the RAM come later, so two more start states replay a run from reset
# to each of them and search SCRIPT_CYCLES (8) cycles on. Past that, only the quiet cycles of the
# drain check are run: the pool of two entries holds no stale copy with the expected number behind
# it beside a tail on the other channel, no stale copy is passed by the four in-order arrivals that
# wrap its number (22 cycles after reset), and the spill list holds two entries only near the
# scripted runs. The FIFO never fills, so the spill from a FIFO one short of full is left out (see
# the spill constants in the model). The search runs on one thread, because each thread keeps its
# own queue, so with more threads a state can first be reached along a longer path and the states
# behind it fall outside the bound.
$(MODEL_BUILD)/reseq_pipeline.c: $(MODEL_SOURCE)/reseq_pipeline.m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --threads 1 --deadlock-detection off --bound 16 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O3 -mcx16 -o $@ $< -lpthread
