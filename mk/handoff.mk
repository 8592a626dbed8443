# ============================================================================
# handoff.mk : hand-off folders of the revisions and the speed grade
# ============================================================================
include tools/handoff.mk

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_REVISIONS := base eco meco f1100
HANDOFF_LEVELS    := dcw_top dcw_bank dcw_walker
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift

# ---------------------------------------------------------------- sources
# Every level is taken from its routed folder and its views. The walker is
# the same in every revision. The ECO tops keep the base top's netlist, so
# their databases are the base top's too, and only their GDS, with their
# bank merged, is their own.
HANDOFF_ROUTED_eco_dcw_bank  := $(BUILD)/dcw_bank_eco/final
HANDOFF_VIEWS_eco_dcw_bank   := $(BUILD)/dcw_bank_eco/views
HANDOFF_GDS_eco_dcw_top      := $(BUILD)/dcw_top_eco/final
HANDOFF_ROUTED_meco_dcw_bank := $(BUILD)/dcw_bank_meco/final
HANDOFF_VIEWS_meco_dcw_bank  := $(BUILD)/dcw_bank_meco/views
HANDOFF_GDS_meco_dcw_top     := $(BUILD)/dcw_top_meco/final

# The 1.1 GHz speed grade has every level of its own, whose routed files
# carry the level's name and whose views the module's. In the folder they
# take the module's names, as in the others. Its partitions shift as at
# 1.0 GHz, with the base constraints.
$(foreach level,$(HANDOFF_LEVELS), \
  $(eval HANDOFF_ROUTED_f1100_$(level) := $(BUILD)/$(level)_f1100/final) \
  $(eval HANDOFF_VIEWS_f1100_$(level)  := $(BUILD)/$(level)_f1100/views) \
  $(eval HANDOFF_NAME_f1100_$(level)   := $(level)_f1100))
HANDOFF_SDC_f1100_dcw_top_func    := dcw_top_f1100.func.sdc
HANDOFF_SDC_f1100_dcw_top_shift   := dcw_top_f1100.shift.sdc
HANDOFF_SDC_f1100_dcw_bank_func   := dcw_bank_f1100.func.sdc
HANDOFF_SDC_f1100_dcw_walker_func := dcw_walker_f1100.func.sdc

handoff_routed = $(or $(HANDOFF_ROUTED_$(1)_$(2)),$(BUILD)/$(2)/final)
handoff_views  = $(or $(HANDOFF_VIEWS_$(1)_$(2)),$(BUILD)/$(2)/views)
handoff_name   = $(or $(HANDOFF_NAME_$(1)_$(2)),$(2))
handoff_file   = $(call handoff_routed,$(1),$(2))/$(call handoff_name,$(1),$(2)).$(3)
handoff_gds    = $(or $(HANDOFF_GDS_$(1)_$(2)),$(call handoff_routed,$(1),$(2)))/$(call handoff_name,$(1),$(2)).gds
handoff_source = $(ROOT)/constraints/$(or $(HANDOFF_SDC_$(1)_$(2)_$(3)),$(2).$(3).sdc)

# $(call handoff_copies,REVISION): pairs of source and place in the folder
handoff_copies = $(foreach level,$(HANDOFF_LEVELS), \
                   $(call handoff_gds,$(1),$(level))=gds/$(level).gds \
                   $(call handoff_file,$(1),$(level),v)=verilog/$(level).v \
                   $(call handoff_file,$(1),$(level),odb)=odb/$(level).odb \
                   $(call handoff_file,$(1),$(level),def)=def/$(level).def) \
                 $(foreach part,$(PARTITIONS), \
                   $(call handoff_views,$(1),$(part))/$(part).lef=lef/$(part).lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$(1),$(part))/$(part)_$(corner).lib=lib/$(part)_$(corner).lib))

handoff_constraints = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_source,$(1),$(level),$(mode))))
handoff_inputs      = $(foreach pair,$(call handoff_copies,$(1)),$(firstword $(subst =, ,$(pair)))) \
                      $(call handoff_constraints,$(1))
handoff_spares      = $(foreach level,$(HANDOFF_LEVELS),spares/$(level).csv)
handoff_spefs       = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),spef/$(level)_$(corner).spef))
handoff_sdcs        = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
                        $(foreach mode,$(HANDOFF_MODES),sdc/$(level)_$(corner).$(mode).sdc)))
handoff_expected    = $(foreach pair,$(call handoff_copies,$(1)),$(lastword $(subst =, ,$(pair)))) \
                      $(handoff_spares) $(handoff_spefs) $(handoff_sdcs)

# ---------------------------------------------------------------- extraction
# Each corner is extracted in a session of its own from the final database,
# with the rules, libraries and layer values of the flow's final stage.
# The kit's rules hold one model only, so every corner takes model 0. The
# three files of a level then give every net the same capacitance, and the
# corner's libraries change the resistance of one or two nets by less than
# 0.01%, where they split a wire differently.
HANDOFF_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_MODEL_SS  := 0
HANDOFF_MODEL_TT  := 0
HANDOFF_MODEL_FF  := 0
HANDOFF_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM

HANDOFF_LAYER_RC_dcw_top := $(FLOW_SCRIPTS)/layer_rc_top.tcl
handoff_layer_rc = $(or $(HANDOFF_LAYER_RC_$(1)),$(PLATFORM_DIR)/setRC.tcl)

# $(call handoff_libs,REVISION,LEVEL,CORNER): cells of every threshold, the
# level's SRAMs, and at the top the partitions' views
handoff_libs = $(foreach vt,RVT LVT SLVT, \
                 $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(3)_nldm_211120.lib.gz \
                 $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(3)_nldm_220122.lib.gz \
                 $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(3)_nldm_211120.lib.gz \
                 $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(3)_nldm_220123.lib \
                 $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(3)_nldm_211120.lib.gz) \
               $(foreach sram,$(SRAMS_$(2)),$(HANDOFF_LIB_DIR)/$(sram).lib) \
               $(if $(filter dcw_top,$(2)),$(foreach part,$(PARTITIONS),$(call handoff_views,$(1),$(part))/$(part)_$(3).lib))

# $(call handoff_extract,REVISION,LEVEL,CORNER): one shell command
handoff_extract = echo "handoff $(1): $(2) at $(3)"; \
                  SPEF_DB=$(call handoff_file,$(1),$(2),odb) \
                  SPEF_LIBS="$(strip $(call handoff_libs,$(1),$(2),$(3)))" \
                  SPEF_LAYER_RC=$(call handoff_layer_rc,$(2)) PLATFORM_DIR=$(PLATFORM_DIR) \
                  SPEF_RULES=$(HANDOFF_RULES) SPEF_MODEL=$(HANDOFF_MODEL_$(3)) SPEF_CORNER=$(3) \
                  SPEF_OUT=$(HANDOFF_DIR)/$(1)/spef/$(2)_$(3).spef \
                  $(call handoff_spef,$(HANDOFF_DIR)/logs/$(1)/$(2)_$(3).log) || \
                  { echo "FAIL  handoff $(1): extraction of $(2) at $(3), see $(HANDOFF_DIR:$(ROOT)/%=%)/logs/$(1)/$(2)_$(3).log"; exit 1; };

# ---------------------------------------------------------------- constraints
# The constraints take each port budget's reference register from the routed
# tree through the sign-off procedures, which a chip's timer does not have.
# Each level, mode and corner is therefore written out as plain SDC by the
# timer that read the project's constraints, in a session with that corner's
# libraries and extraction. The register nearest the mean arrival is a
# different one at each corner, so one file cannot serve all three.
handoff_stem = $(HANDOFF_DIR)/logs/$(1)/$(2)_$(3).$(4)
handoff_log  = $(HANDOFF_DIR:$(ROOT)/%=%)/logs/$(1)/$(2)_$(3).$(4)

# $(call handoff_sdc_write,REVISION,LEVEL,CORNER,MODE): one shell command
handoff_sdc_write = echo "handoff $(1): $(2) $(4) constraints at $(3)"; \
                    SDC_DB=$(call handoff_file,$(1),$(2),odb) \
                    SDC_LIBS="$(strip $(call handoff_libs,$(1),$(2),$(3)))" \
                    SDC_SPEF=$(HANDOFF_DIR)/$(1)/spef/$(2)_$(3).spef \
                    SDC_CONSTRAINTS=$(call handoff_source,$(1),$(2),$(4)) \
                    SDC_OUT=$(HANDOFF_DIR)/$(1)/sdc/$(2)_$(3).$(4).sdc \
                    $(call handoff_sdc,$(call handoff_stem,$(1),$(2),$(3),$(4)).write.log) || \
                    { echo "FAIL  handoff $(1): constraints of $(2) $(4) at $(3), see $(call handoff_log,$(1),$(2),$(3),$(4)).write.log"; exit 1; };

# $(call handoff_timing_env,REVISION,LEVEL,CORNER,MODE): the folder's
# netlist and extraction with that corner's libraries
handoff_timing_env = CHECK_LIBS="$(strip $(call handoff_libs,$(1),$(2),$(3)))" \
                     CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/verilog/$(2).v CHECK_DESIGN=$(2) \
                     CHECK_SPEF=$(HANDOFF_DIR)/$(1)/spef/$(2)_$(3).spef \
                     CHECK_STEM=$(call handoff_stem,$(1),$(2),$(3),$(4))

# $(call handoff_sdc_check,REVISION,LEVEL,CORNER,MODE): the project's
# constraints and then the plain file, each in a fresh session; sets failed
handoff_sdc_check = if $(call handoff_timing_env,$(1),$(2),$(3),$(4)) CHECK_ROLE=project \
                         CHECK_SDC=$(call handoff_source,$(1),$(2),$(4)) \
                         $(call handoff_timing,$(call handoff_stem,$(1),$(2),$(3),$(4)).project.log) && \
                       $(call handoff_timing_env,$(1),$(2),$(3),$(4)) CHECK_ROLE=plain \
                         CHECK_SDC=$(HANDOFF_DIR)/$(1)/sdc/$(2)_$(3).$(4).sdc \
                         $(call handoff_timing,$(call handoff_stem,$(1),$(2),$(3),$(4)).plain.log); then \
                      sed -n 's/^pass  handoff_sdc_check: /handoff $(1): /p' $(call handoff_stem,$(1),$(2),$(3),$(4)).plain.log; \
                    else \
                      cat $(call handoff_stem,$(1),$(2),$(3),$(4)).*.log | grep '^FAIL'; \
                      echo "FAIL  handoff $(1): readback of sdc/$(2)_$(3).$(4).sdc, see $(call handoff_log,$(1),$(2),$(3),$(4)).*.log"; \
                      failed=1; \
                    fi;

# ---------------------------------------------------------------- folders
# The folders are made from what the flow has built and never start it, so
# a layout that is missing stops the target instead of being rebuilt.
.PHONY: handoff handoff-base handoff-eco handoff-meco handoff-f1100

handoff: ## hand-off folders of the three revisions and the 1.1 GHz grade
	@failed=0; \
	  for revision in $(HANDOFF_REVISIONS); do \
	    $(MAKE) --no-print-directory handoff-$$revision || failed=1; \
	  done; \
	  exit $$failed

handoff-base:  ## GDS, LEF, Liberty, netlists, databases, SPEF and SDC of the base revision
handoff-eco:   ## the same for the ECO revision, from the ECO bank and top
handoff-meco:  ## the same for the metal ECO revision, from the metal ECO bank and top
handoff-f1100: ## the same for the 1.1 GHz grade, from its own three levels

handoff-base handoff-eco handoff-meco handoff-f1100: handoff-%:
	@missing=""; \
	  for file in $(call handoff_inputs,$*); do \
	    [ -s $$file ] || missing="$$missing $${file#$(ROOT)/}"; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "FAIL  handoff $*: not built:$$missing"; exit 1; \
	  fi
	@rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	@mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	@for pair in $(call handoff_copies,$*); do \
	    install -D -m 644 $${pair%%=*} $(HANDOFF_DIR)/$*/$${pair#*=} || exit 1; \
	  done
	@mkdir -p $(HANDOFF_DIR)/$*/spares
	@$(foreach level,$(HANDOFF_LEVELS),python3 -B $(ROOT)/scripts/spare_list.py $(call handoff_file,$*,$(level),def) \
	   $(HANDOFF_DIR)/$*/spares/$(level).csv || exit 1;)
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_extract,$*,$(level),$(corner))))
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	   $(call handoff_sdc_write,$*,$(level),$(corner),$(mode)))))
	@failed=0; \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	    $(call handoff_sdc_check,$*,$(level),$(corner),$(mode))))) \
	  exit $$failed
	@python3 -B $(ROOT)/scripts/handoff_list.py $(HANDOFF_DIR)/$* --root $(ROOT) \
	  --expect $(call handoff_expected,$*)
