# ============================================================================
# checks_clock.mk : layout tool command of the clock port check
# ============================================================================
CLOCK_THREADS ?= 3

# $(call clock_sta,LOG): one timer session on the clock trees, set up by the
# CLOCK_ variables of its environment
clock_sta = $(PNR_EXE) -exit -no_splash -threads $(CLOCK_THREADS) \
              $(ROOT)/scripts/clock_ports.tcl > $(1) 2>&1
