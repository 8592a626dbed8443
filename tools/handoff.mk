# ============================================================================
# handoff.mk : layout tool command of the hand-off extraction
# ============================================================================
HANDOFF_THREADS ?= 3

# $(call handoff_spef,LOG): one corner's extraction of a routed level, set
# up by the SPEF_ variables of its environment
handoff_spef = $(PNR_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) \
                 $(ROOT)/flow/scripts/handoff_spef.tcl > $(1) 2>&1
