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

# The drain and expiry check rules put the state back, so stuttering is expected here. The full
# space does not finish in ten minutes, so the search stops 16 cycles after reset, when five
# arrivals have been picked. Four more start states replay a run from reset and search
# SCRIPT_CYCLES (8) cycles on: to an arrival that finds the pool full while another flow's head is
# due, to a pool full of one flow whose in-order arrival makes both its heads due, to an in-order
# arrival held back by a full output queue, and to a FIFO one short of full, which the frame rule
# never reaches. Past that, only the quiet cycles of the drain check and the arrivals of the expiry
# check are run. With the RTL's spill reserve of 2, the pool of 3 spills only while it is empty, so
# the spill list never holds two entries: appends to it, its head taken from the RAM output and the
# reload beside a taken arrival are not searched. No stale copy is passed by the four in-order
# arrivals that wrap its number (22 cycles after reset). The search runs on one thread, because
# each thread keeps its own queue, so with more threads a state can first be reached along a
# longer path and the states behind it fall outside the bound.
$(MODEL_BUILD)/reseq_pipeline.c: $(MODEL_SOURCE)/reseq_pipeline.m $(MODEL_SOURCE)/model.mk
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --threads 1 --deadlock-detection off --bound 16 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O3 -mcx16 -o $@ $< -lpthread
