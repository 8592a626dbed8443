# ============================================================================
# bench.mk : top-level testbench build and runs
# ============================================================================
VERILATOR     ?= verilator
BENCH_DIR     := $(BUILD)/bench
BENCH_BIN     := $(BENCH_DIR)/obj/Vdcw_tb
BENCH_SEED    ?= 7
BENCH_PERIOD  ?= 1

# ------------------------------------------------------------ file list
BENCH_RTL     := rtl/dcw_pkg.sv $(filter-out rtl/dcw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS  := $(sort $(wildcard tb/sram/*.sv)) \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TB      := tb/dcw_tb_pkg.sv \
                 tb/dcw_tb_sequencer.sv \
                 tb/dcw_tb_mmu.sv \
                 tb/dcw_tb_l2.sv \
                 tb/dcw_tb_reg_master.sv \
                 tb/dcw_tb_scoreboard.sv \
                 tb/dcw_tb_protocol.sv \
                 tb/dcw_tb_vectors.sv \
                 tb/dcw_tb.sv
BENCH_DATA    := tests/cases/walk_vectors.hex
BENCH_TESTS   := workload conflicts fills rebind wrap errors credits regport \
                 core_reset reg_reset idle_wake random layout_order reset_regport

# ------------------------------------------------------------ build
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --top-module dcw_tb \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# ------------------------------------------------------------ runs
# A run passes when its last line before the simulator's own report is
# BENCH PASS and no line reports BENCH FAIL.
bench_args = +test=$(1) $(if $(filter random,$(1)),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD)

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_TESTS))

bench-build: $(BENCH_BIN)

$(addprefix bench-,$(BENCH_TESTS)): bench-%: $(BENCH_BIN)
	@timeout 120 $(BENCH_BIN) $(call bench_args,$*) > $(BENCH_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log; then \
	    echo "pass  $*"; \
	  else \
	    echo "FAIL  $* (see $(BENCH_DIR)/$*.log)"; grep -m 5 'BENCH FAIL' $(BENCH_DIR)/$*.log; exit 1; \
	  fi

bench: $(BENCH_BIN) ## build the testbench and run every test
	@failed=0; \
	  for test in $(BENCH_TESTS); do \
	    $(MAKE) --no-print-directory bench-$$test || failed=1; \
	  done; \
	  exit $$failed
