# ============================================================================
# equiv.mk : equivalence of a placed partition with its RTL
# ============================================================================
EQUIV_EXE     ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELLS   := $(foreach vt,RVT LVT SLVT,\
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
equiv_dir  = $(realpath $(BUILD))/equiv/$(1)
equiv_libs = $(EQUIV_CELLS) $(foreach sram,$(SRAMS_$(1)),$(EQUIV_LIB_DIR)/$(sram).lib)

define equiv_rules

.PHONY: equiv-$(1)
equiv-$(1): ## prove the placed netlist equal to the RTL
	rm -rf $$(call equiv_dir,$(1)) && mkdir -p $$(call equiv_dir,$(1))/in/net
	cd $(ROOT) && $(SYNTH_EXE) ref --top $(1) $$(addprefix --lib ,$$(call equiv_libs,$(1))) \
	  --remove-port scan_out -o $$(call equiv_dir,$(1))/in/ref.v \
	  --findings $$(call equiv_dir,$(1))/findings.txt $$(RTL_$(1)) > $$(call equiv_dir,$(1))/ref.log 2>&1
	NETLIST_DB=$(realpath $(BUILD))/$(1)/3_place.odb NETLIST_OUT=$$(call equiv_dir,$(1))/placed.v \
	  $(PNR_EXE) -exit -no_splash -threads $(EQUIV_THREADS) $(ROOT)/scripts/write_netlist.tcl \
	  > $$(call equiv_dir,$(1))/netlist.log 2>&1
	python3 $(ROOT)/scripts/strip_ports.py $$(call equiv_dir,$(1))/placed.v \
	  $$(call equiv_dir,$(1))/in/net/placed.v $(1) scan_out
	cp -r $(realpath $(BUILD))/$(1)/synth/stages $$(call equiv_dir,$(1))/in/stages
	libs=$$$$(printf "'%s', " $$(call equiv_libs,$(1))); \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net/placed.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$$$${libs%, }]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'equiv.log'" \
	  "budget_wall_s: 1200" > $$(call equiv_dir,$(1))/job.yaml
	cd $$(call equiv_dir,$(1)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -1 run.log; exit $$$$status

endef

$(foreach level,dcw_bank dcw_walker,$(eval $(call equiv_rules,$(level))))
