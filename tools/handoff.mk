# ============================================================================
# handoff.mk : layout tool commands of the hand-off folders
# ============================================================================
HANDOFF_THREADS ?= 3

# $(call handoff_spef,LOG): one corner's extraction of a routed level, set
# up by the SPEF_ variables of its environment
handoff_spef = $(PNR_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) \
                 $(ROOT)/flow/scripts/handoff_spef.tcl > $(1) 2>&1

# $(call handoff_sdc,LOG): one level's plain constraints in one mode and
# corner, set up by the SDC_ variables of its environment
handoff_sdc = $(PNR_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) \
                $(ROOT)/flow/scripts/handoff_sdc.tcl > $(1) 2>&1

# $(call handoff_timing,LOG): one fresh timing session of the readback, set
# up by the CHECK_ variables of its environment. At the top, case analysis on
# scan_en reaches the scan_en pins of the partitions' timing models, which
# the layout tool cannot follow inside and reports as STA-3793 at the first
# timing update. The project's constraints time the design while they are
# read, so that warning falls inside their read and is let pass.
HANDOFF_ALLOWED := STA-3793

handoff_timing = CHECK_ALLOWED="$(HANDOFF_ALLOWED)" \
                 $(PNR_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) \
                   $(ROOT)/flow/scripts/handoff_sdc_check.tcl > $(1) 2>&1
