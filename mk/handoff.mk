# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist
HANDOFF_THREADS ?= 4

# Extract in OpenROAD, as the sign-off does. The layout tool's extraction gave 9% more wire capacitance.
HANDOFF_RUN = openroad -no_splash -threads $(HANDOFF_THREADS) -exit

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt
	@echo "handoff: views of $(TILE) and $(CLUSTER) in $(HANDOFF)"

$(HANDOFF)/manifest.txt: $(call handoff_views,$(TILE)) $(call handoff_views,$(CLUSTER))
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > $(@F)
	cd $(HANDOFF) && ls -l $(patsubst $(HANDOFF)/%,%,$^)

# Extract the wires of a final layout as sign-off does, with the kit's via resistances on the cut layers
# (flow/common/handoff_spef.tcl). The kit's rules hold one RC corner, so this one SPEF serves the slow, typical and fast
# timing alike.

# Write a mode's constraints as the timer reads them on the final layout, with the clock tree built
# (flow/common/handoff_sdc.tcl). The sourced files and the port budgets' procedure are then resolved, so the SDC stands
# alone; each budget names the register nearest the mean clock arrival as its reference pin. The written reasons stay
# in the committed SDC.

# Views of one level: $(1) level
define handoff_rules
$(HANDOFF)/$(1) $(HANDOFF)/logs/$(1):
	mkdir -p $$@
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds | $(HANDOFF)/$(1)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb | $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final.v $$@
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract/$(1).lef | $(HANDOFF)/$(1)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/abstract/$(1)_%.lib | $(HANDOFF)/$(1)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/final.def $(filter $(BUILD)/%,$($(1)_LEFS)) flow/common/handoff_spef.tcl | $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
	HANDOFF_LEFS="$(TECH_LEF) $(SC_LEF) $($(1)_LEFS)" HANDOFF_DEF=$$< HANDOFF_OUT=$$@ \
	  $(HANDOFF_RUN) flow/common/handoff_spef.tcl > $(HANDOFF)/logs/$(1)/$$(@F).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)/$$(@F).log; exit 1; }
	grep -E 'RCX-0045|extraction:' $(HANDOFF)/logs/$(1)/$$(@F).log
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/$(1).v constraints/$(1)_%.sdc $(wildcard constraints/$(1)_*.sdc) $(filter $(BUILD)/%,$($(1)_LEFS) $($(1)_LIBS_slow)) flow/common/handoff_sdc.tcl tools/tools.mk | $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
	HANDOFF_LEFS="$(TECH_LEF) $(SC_LEF) $($(1)_LEFS)" HANDOFF_LIBS="$($(1)_LIBS_slow)" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) \
	  HANDOFF_SPEF=$$< HANDOFF_SDC=constraints/$(1)_$$*.sdc HANDOFF_OUT=$$@ \
	  $(call handoff_sdc_session,$(HANDOFF_THREADS)) flow/common/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)/$$(@F).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)/$$(@F).log; exit 1; }
	$(call log_gate,$(HANDOFF)/logs/$(1)/$$(@F).log)
	@echo "$$@: $$$$(grep -c -E '^set_(input|output)_delay' $$@) port delays, $$$$(grep -c -E '^set_(false_path|max_delay|multicycle_path|case_analysis)' $$@) exceptions and cases"
endef

$(foreach level,$(TILE) $(CLUSTER),$(eval $(call handoff_rules,$(level))))

# Checks of the hand-off views
VIEWS_CHECKS := $(BUILD)/checks/views
views_env = VIEWS_SESSION="$(call check_session,1)" VIEWS_HANDOFF=$(HANDOFF) VIEWS_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
  VIEWS_LIBS_slow="$(SLOW_LIB_FILES)" VIEWS_LIBS_typical="$(TYPICAL_LIB_FILES)" VIEWS_LIBS_fast="$(FAST_LIB_FILES)" \
  VIEWS_CLUSTER_DEF=$(BUILD)/$(CLUSTER)/final.def VIEWS_OUT=$(1)

.PHONY: check-views check-views-bad
check-views: handoff
	@$(call views_env,$(VIEWS_CHECKS)) scripts/check_views all

# Spoil one view for each check, which must then fail
check-views-bad: handoff tests/cases/views_pin_off_track.awk tests/cases/views_arc_slower.awk tests/cases/views_output_unbudgeted.sed
	@mkdir -p $(VIEWS_CHECKS)/bad/sdc
	@awk -f tests/cases/views_pin_off_track.awk $(HANDOFF)/$(TILE)/$(TILE).lef > $(VIEWS_CHECKS)/bad/$(TILE).lef
	@$(call views_env,$(VIEWS_CHECKS)/bad/pins) VIEWS_TILE_LEF=$(VIEWS_CHECKS)/bad/$(TILE).lef \
	  scripts/expect_failure "op_valid on M4" scripts/check_views pins
	@awk -f tests/cases/views_arc_slower.awk $(HANDOFF)/$(TILE)/$(TILE)_slow.lib > $(VIEWS_CHECKS)/bad/$(TILE)_slow.lib
	@$(call views_env,$(VIEWS_CHECKS)/bad/ports) VIEWS_CORNERS=slow VIEWS_TILE_LIBERTY_DIR=$(VIEWS_CHECKS)/bad \
	  scripts/expect_failure "outside op_valid setup" scripts/check_views ports
	@sed -f tests/cases/views_output_unbudgeted.sed $(HANDOFF)/$(CLUSTER)/$(CLUSTER)_func.sdc > $(VIEWS_CHECKS)/bad/sdc/$(CLUSTER)_func.sdc
	@$(call views_env,$(VIEWS_CHECKS)/bad/modes) VIEWS_CORNERS=slow VIEWS_MODES=func VIEWS_CLUSTER_SDC_DIR=$(VIEWS_CHECKS)/bad/sdc \
	  scripts/expect_failure "FAIL views_modes func slow" scripts/check_views modes
	@echo "check_views failed each spoiled view, as it must"
