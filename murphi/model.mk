# Protocol models in Murphi, checked with Rumur outside CI

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_RUN := $(MURPHI_DIR)/run_model.sh
MURPHI_SPILL := $(MURPHI_DIR)/spill_protocol.m
MURPHI_PIPELINE := $(MURPHI_DIR)/slice_pipeline.m

# Design rules that each model must be seen to need
MURPHI_SPILL_RULES := CLAIM_AHEAD FREE_AT_ACK LOCK_WORD WAIT_WRITE HOLD_PENDING \
  CLEAR_AFTER_WRITES COMPLETE_AFTER_CLEAR
MURPHI_PIPELINE_RULES := BYPASS_OUTPUT REARM_TOKEN KEEP_COPY_ONLY_IF_IDLE FLUSH_WINS

.PHONY: model murphi-spill murphi-pipeline murphi-rules

model: murphi-spill murphi-pipeline murphi-rules

murphi-spill:
	$(MURPHI_RUN) $(MURPHI_SPILL) $(MURPHI_BUILD) spill_protocol pass off
	$(MURPHI_RUN) $(MURPHI_SPILL) $(MURPHI_BUILD) spill_protocol_window3 pass off \
	  WINDOW=3 SEGMENTS=4 PAIRS=3

# Deadlock is checked by stuttering here, because Rumur's liveness pass on
# this state space takes about 13 minutes.
murphi-pipeline:
	$(MURPHI_RUN) $(MURPHI_PIPELINE) $(MURPHI_BUILD) slice_pipeline pass stuttering

# One thread keeps the first counterexample, and so its message, repeatable.
murphi-rules:
	for rule in $(MURPHI_SPILL_RULES); do \
	  THREADS=1 $(MURPHI_RUN) $(MURPHI_SPILL) $(MURPHI_BUILD) spill_protocol_without_$$rule \
	    fail off $$rule=false || exit 1; \
	done
	for rule in $(MURPHI_PIPELINE_RULES); do \
	  THREADS=1 $(MURPHI_RUN) $(MURPHI_PIPELINE) $(MURPHI_BUILD) slice_pipeline_without_$$rule \
	    fail stuttering $$rule=false || exit 1; \
	done
