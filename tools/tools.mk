# Tool commands and rules

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
LAYPNR_RUN = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Timing session of the layout tool on a script: $(1) script
timing_session = $(LAYPNR_RUN) $(1)

# Layout session on a script: $(1) script
layout_session = $(LAYPNR_RUN) $(1)

# Layout tool session for the project checks, which read it from the environment: $(1) threads
check_session = $(LAYPNR) -threads $(1) -no_splash -exit

# Layout tool session that writes the hand-off SDCs: $(1) threads
handoff_sdc_session = $(LAYPNR) -threads $(1) -no_splash -exit

# Fail a step whose log shows a constraint that matched nothing or was not read
define log_gate
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[SDC-002\].*(nothing is named|names nothing|couldn.t read)' $(1); then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# Environment of a layout step: $(1) level, $(2) corner; ROUTE_CHECK is the wiring and rule check of a routed database,
# HOLD_REPAIR the hold repair's own options
layout_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports ROUTE_CHECK=$(CURDIR)/tools/route_check.tcl \
  HOLD_REPAIR=$(CURDIR)/tools/hold_repair.tcl \
  NETLIST=$(BUILD)/$(1)/synth/synth.v SDC_FILE=$($(1)_SDC_func) \
  ADDITIONAL_LEFS="$($(1)_LEFS)" LIB_FILES="$($(1)_LIBS_$(2))" DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Synthesis: $(1) level
define synth_rules
$(BUILD)/$(1)/stamps/synth.sha: $($(1)_RTL) $($(1)_SDC_func) $(wildcard constraints/$(1)_*.sdc) $(filter $(BUILD)/%,$($(1)_LIBS_slow)) tools/synth.tcl FORCE
	$$(call stamp,$(filter-out $(BUILD)/%,$($(1)_LIBS_slow)) $(DONT_USE_CELLS) $($(1)_BLACKBOX) $($(1)_KEEP)$(if $(RTL_DEFINES), $(RTL_DEFINES)))
$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $$(@D)
	@echo "synthesis: $(1)"
	@SYNTH_TOP=$(or $($(1)_TOP),$(1)) SYNTH_OUT=$$(@D) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$($(1)_LIBS_slow)" \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_BLACKBOX="$($(1)_BLACKBOX)" SYNTH_KEEP="$($(1)_KEEP)" \
	  SYNTH_RTL="$($(1)_RTL)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$($(1)_SDC_func) SYNTH_SDC_DIR=/opt/signoff \
	  $(GATESYN) tools/synth.tcl 2>&1 | tee $$(@D)/synth.log
	$(call log_gate,$$(@D)/synth.log)
endef

# Layout step: $(1) level, $(2) stage, $(3) previous product, $(4) corners beside the slow one, $(5) script if not the stage's
define stage_rules
$(BUILD)/$(1)/stamps/$(2).sha: $(3) $($(1)_SDC_func) $(wildcard constraints/$(1)_*.sdc) $(filter $(BUILD)/%,$($(1)_LEFS) $($(1)_LIBS_slow) $(if $(4),$($(1)_LIBS_fast))) flow/$(1)/$(or $(5),$(2)).tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/setup_$(PART).tcl) $(wildcard flow/common/*.tcl) tools/route_check.tcl tools/hold_repair.tcl FORCE
	$$(call stamp,$(THREADS) $(DONT_USE_CELLS) $($(1)_LEFS) $($(1)_LIBS_slow) $(if $(4),$($(1)_LIBS_fast)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(2)"
	@$(call layout_env,$(1),slow) $(if $(4),FAST_LIB_FILES="$($(1)_LIBS_fast)") $(LAYPNR_RUN) flow/$(1)/$(or $(5),$(2)).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
	$(call log_gate,$(BUILD)/$(1)/logs/$(2).log)
$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb ;
endef

# Timing of one mode: $(1) level, $(2) stage, $(3) mode
define timing_rules
$(BUILD)/$(1)/stamps/$(2)_$(3).sha: $(BUILD)/$(1)/$(2).odb $($(1)_SDC_$(3)) $(wildcard constraints/$(1)_*.sdc) flow/common/timing.tcl flow/common/procs.tcl flow/common/rc.tcl FORCE
	$$(call stamp,$($(1)_LEFS) $($(1)_LIBS_slow))
$(BUILD)/$(1)/reports/$(2)_$(3).rpt: $(BUILD)/$(1)/stamps/$(2)_$(3).sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "timing: $(1) $(2) $(3)"
	@$(call layout_env,$(1),slow) STAGE=$(2) MODE=$(3) SDC_FILE=$($(1)_SDC_$(3)) \
	  $(LAYPNR_RUN) flow/common/timing.tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2)_$(3).log
	$(call log_gate,$(BUILD)/$(1)/logs/$(2)_$(3).log)
endef

# Views of a hardened block, one corner a session: $(1) level, $(2) corner
define abstract_rules
$(BUILD)/$(1)/stamps/views_$(2).sha: $(BUILD)/$(1)/final.odb $(BUILD)/handoff/$(1)/$(1).spef $($(1)_SDC_views) $(wildcard constraints/$(1)_*.sdc) flow/$(1)/abstract.tcl flow/common/procs.tcl FORCE
	$$(call stamp,$($(1)_LEFS) $($(1)_LIBS_$(2)))
$(BUILD)/$(1)/abstract/$(1)_$(2).lib: $(BUILD)/$(1)/stamps/views_$(2).sha
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/abstract
	@echo "views: $(1) $(2)"
	@$(call layout_env,$(1),$(2)) CORNER=$(2) SDC_FILE=$($(1)_SDC_views) VIEWS_SPEF=$(BUILD)/handoff/$(1)/$(1).spef \
	  $(LAYPNR_RUN) flow/$(1)/abstract.tcl 2>&1 | tee $(BUILD)/$(1)/logs/abstract_$(2).log
	$(call log_gate,$(BUILD)/$(1)/logs/abstract_$(2).log)
endef

$(foreach level,$(TILE) $(CLUSTER),$(eval $(call synth_rules,$(level))))
$(eval $(call stage_rules,$(TILE),floorplan,$(BUILD)/$(TILE)/synth/synth.v))
$(eval $(call stage_rules,$(TILE),pdn,$(BUILD)/$(TILE)/floorplan.odb))
$(eval $(call stage_rules,$(TILE),scan,$(BUILD)/$(TILE)/pdn.odb))
$(eval $(call stage_rules,$(TILE),place,$(BUILD)/$(TILE)/scan.odb))
$(eval $(call stage_rules,$(TILE),cts,$(BUILD)/$(TILE)/place.odb,fast))
$(eval $(call stage_rules,$(TILE),route,$(BUILD)/$(TILE)/cts.odb,fast))
$(eval $(call stage_rules,$(TILE),final,$(BUILD)/$(TILE)/route.odb,fast,eco))
$(eval $(call stage_rules,$(CLUSTER),floorplan,$(BUILD)/$(CLUSTER)/synth/synth.v))
$(eval $(call stage_rules,$(CLUSTER),pdn,$(BUILD)/$(CLUSTER)/floorplan.odb))
$(eval $(call stage_rules,$(CLUSTER),scan,$(BUILD)/$(CLUSTER)/pdn.odb))
$(eval $(call stage_rules,$(CLUSTER),place,$(BUILD)/$(CLUSTER)/scan.odb))
$(eval $(call stage_rules,$(CLUSTER),cts,$(BUILD)/$(CLUSTER)/place.odb,fast))
$(eval $(call stage_rules,$(CLUSTER),route,$(BUILD)/$(CLUSTER)/cts.odb,fast))
$(eval $(call stage_rules,$(CLUSTER),eco,$(BUILD)/$(CLUSTER)/route.odb,fast))
$(eval $(call stage_rules,$(CLUSTER),final,$(BUILD)/$(CLUSTER)/eco.odb,fast))
$(foreach level,$(TILE) $(CLUSTER),$(foreach mode,$($(level)_MODES),$(eval $(call timing_rules,$(level),place,$(mode)))))
$(foreach corner,slow fast typical,$(eval $(call abstract_rules,$(TILE),$(corner))))

$(BUILD)/$(TILE)/abstract/$(TILE).lef: $(BUILD)/$(TILE)/abstract/$(TILE)_slow.lib ;
$(foreach corner,slow fast typical,$(eval $(call abstract_rules,$(CLUSTER),$(corner))))
$(BUILD)/$(CLUSTER)/abstract/$(CLUSTER).lef: $(BUILD)/$(CLUSTER)/abstract/$(CLUSTER)_slow.lib ;

# Equivalence of the placed netlist with the RTL: $(1) level
define equivalence_rules
$(BUILD)/$(1)/stamps/equivalence.sha: $(BUILD)/$(1)/place.odb $($(1)_RTL) tools/eqcheck_job tools/strip_ports.tcl FORCE
	$$(call stamp,$($(1)_LIBS_slow) $($(1)_CLOCKS) $($(1)_BLACKBOX)$(if $(RTL_DEFINES), $(RTL_DEFINES)))
$(BUILD)/$(1)/equivalence/passed: $(BUILD)/$(1)/stamps/equivalence.sha
	@$(call layout_env,$(1),slow) GATESYN="$(GATESYN)" LAYPNR="$(LAYPNR_RUN)" EQCHECK="$(EQCHECK)" THREADS=$(THREADS) \
	  RTL="$($(1)_RTL)" DEFINES="$(RTL_DEFINES)" BLACKBOX="$($(1)_BLACKBOX)" CLOCKS="$($(1)_CLOCKS)" SCAN_OUT="$($(1)_SCAN_OUT)" \
	  tools/eqcheck_job $(1) $(BUILD)/$(1)/equivalence
endef

$(foreach level,$(TILE) $(CLUSTER),$(eval $(call equivalence_rules,$(level))))
