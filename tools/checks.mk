# ============================================================================
# checks.mk : simulator and layout tool commands of the project checks
# ============================================================================
SIM_EXE       ?= poppy
PNR_EXE       ?= laypnr
CHECK_THREADS ?= 4

# ---------------------------------------------------------------- simulator
# $(call xcheck_sim,LOG,FILES): four-state run of the reset testbench
xcheck_sim = $(SIM_EXE) sim --top xcheck_tb --seed 1 --threads $(CHECK_THREADS) \
               --build-threads $(CHECK_THREADS) $(2) > $(1) 2>&1

# $(call scan_sim,LOG,LEVEL,PORTS,REGISTER_CLOCK,FILES,ARGS): shift run of
# a stitched netlist, with the cells' timing checks and paths left out
scan_sim = $(SIM_EXE) sim --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) \
             --build-threads $(CHECK_THREADS) -nospecify \
             +define+SCAN_DUT=$(2) +define+SCAN_PORTS=$(3) \
             $(if $(4),+define+SCAN_REGISTER_CLOCK) $(5) $(6) > $(1) 2>&1

# ---------------------------------------------------------------- layout
# $(call netlist_write,DB,NETLIST,LOG): Verilog of a placed database
netlist_write = NETLIST_DB=$(1) NETLIST_OUT=$(2) $(PNR_EXE) -exit -no_splash \
                  -threads $(CHECK_THREADS) $(ROOT)/scripts/write_netlist.tcl > $(3) 2>&1

# $(call flat_sta,LOG): one flat timing session, set up by the FLAT_
# variables of its environment
flat_sta = $(PNR_EXE) -exit -no_splash -threads $(CHECK_THREADS) \
             $(ROOT)/scripts/flat_timing.tcl > $(1) 2>&1
