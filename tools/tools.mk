# ============================================================================
# tools.mk : tool commands used by the make targets
# ============================================================================

# ---------------------------------------------------------------- programs
SYNTH_EXE     := gatesyn
PNR_EXE       := /usr/local/bin/laypnr

# ---------------------------------------------------------------- synthesis
# $(call synth_netlist,LEVEL): the netlist that the layout flow starts from,
# named after the level's module (module_of, in mk/flow.mk)
synth_netlist = $(BUILD)/$(1)/synth/$(call module_of,$(1)).v

# $(call synth_run,LEVEL,SDC,MACRO_LIBS,RTL_FILES,THREADS)
synth_run = $(SYNTH_EXE) $(ROOT)/tools/synth.tcl $(call module_of,$(1)) $(BUILD)/$(1)/synth $(5) $(2) $(3) -- $(4) \
            > $(BUILD)/$(1)/synth/synth.log 2>&1

# Versions that go into the stage stamps.
synth_version = $(shell $(SYNTH_EXE) --version 2>/dev/null)
pnr_version   = $(shell $(PNR_EXE) --version 2>/dev/null)
