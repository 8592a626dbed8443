# ============================================================================
# checks_idle.mk : simulator and timer commands of the idle power check
# ============================================================================
SIM_EXE ?= poppy

# ---------------------------------------------------------------- simulator
# $(call idle_rtl_sim,LOG,TOP,FILES,ARGS): testbench run on the RTL
idle_rtl_sim = $(SIM_EXE) sim --top $(2) --seed 1 --threads $(IDLE_THREADS) \
                 --build-threads $(IDLE_THREADS) $(3) $(4) > $(1) 2>&1

# $(call idle_gate_sim,LOG,TOP,FILES,ARGS): testbench run on the routed
# netlists, with the cells' timing checks and paths left out
idle_gate_sim = $(SIM_EXE) sim --top $(2) --seed 1 --threads $(IDLE_THREADS) \
                  --build-threads $(IDLE_THREADS) -nospecify $(3) $(4) > $(1) 2>&1

# ---------------------------------------------------------------- timer
# $(call idle_sta,LOG): one power session, set up by the POWER_ variables
# of its environment
idle_sta = $(PNR_EXE) -exit -no_splash -threads $(IDLE_THREADS) \
             $(ROOT)/scripts/idle_power.tcl > $(1) 2>&1
