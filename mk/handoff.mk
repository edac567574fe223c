# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist
HANDOFF_GRADES := $(GRADES)
HANDOFF_THREADS ?= 4

# Extract in OpenROAD, as the sign-off does. The layout tool's extraction gave 9% more wire capacitance.
HANDOFF_RUN = openroad -no_splash -threads $(HANDOFF_THREADS) -exit

# Views of a level: one layout, and the constraints of each grade, those of the 1.0 GHz grade without a tag
handoff_sdc = $(HANDOFF)/$(1)/$(1)$(call grade_tag,$(2))_$(3).sdc
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib)) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(grade),$(mode))))

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt
	@echo "handoff: views of $(TILE) and $(CLUSTER) in $(HANDOFF)"

$(HANDOFF)/manifest.txt: $(call handoff_views,$(TILE)) $(call handoff_views,$(CLUSTER))
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > $(@F)
	cd $(HANDOFF) && ls -l $(patsubst $(HANDOFF)/%,%,$^)

# Extract the wires of a final layout as sign-off does, with the kit's via resistances on the cut layers
# (flow/common/handoff_spef.tcl). The kit's rules hold one RC corner, so this one SPEF serves the slow, typical and fast
# timing alike.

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
endef

# Write a mode's constraints of each grade as the timer reads them on the final layout, with the clock tree built
# (flow/common/handoff_sdc.tcl). The sourced files and the port budgets' procedure are then resolved, so the SDC stands
# alone; each budget names the register nearest the mean clock arrival as its reference pin. The written reasons stay
# in the committed SDC. Both grades' SDCs describe the same netlist and parasitics.

# Hand-off SDC of one mode of one grade: $(1) level, $(2) grade, $(3) mode
define handoff_sdc_rules
$(call handoff_sdc,$(1),$(2),$(3)): $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/$(1).v $($(1)_SDC_$(2)_$(3)) $(wildcard constraints/$(1)_*.sdc) $(filter $(BUILD)/%,$($(1)_LEFS) $($(1)_LIBS_slow)) flow/common/handoff_sdc.tcl tools/tools.mk | $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
	HANDOFF_LEFS="$(TECH_LEF) $(SC_LEF) $($(1)_LEFS)" HANDOFF_LIBS="$($(1)_LIBS_slow)" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) \
	  HANDOFF_SPEF=$$< HANDOFF_SDC=$($(1)_SDC_$(2)_$(3)) HANDOFF_OUT=$$@ \
	  $(call handoff_sdc_session,$(HANDOFF_THREADS)) flow/common/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)/$$(@F).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)/$$(@F).log; exit 1; }
	$(call log_gate,$(HANDOFF)/logs/$(1)/$$(@F).log)
	@echo "$$@: core_clk $$$$(sed -n -E 's/^create_clock -name core_clk -period ([0-9]+)(\.0*)? .*/\1/p' $$@) ps, $$$$(grep -c -E '^set_(input|output)_delay' $$@) port delays, $$$$(grep -c -E '^set_(false_path|max_delay|multicycle_path|case_analysis)' $$@) exceptions and cases"
endef

$(foreach level,$(TILE) $(CLUSTER),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(TILE) $(CLUSTER),$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(grade),$(mode))))))

# Checks of the hand-off views
VIEWS_CHECKS := $(BUILD)/checks/views
views_env = VIEWS_SESSION="$(call check_session,1)" VIEWS_HANDOFF=$(HANDOFF) VIEWS_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
  VIEWS_LIBS_slow="$(SLOW_LIB_FILES)" VIEWS_LIBS_typical="$(TYPICAL_LIB_FILES)" VIEWS_LIBS_fast="$(FAST_LIB_FILES)" \
  VIEWS_CLUSTER_DEF=$(BUILD)/$(CLUSTER)/final.def VIEWS_GRADES="$(HANDOFF_GRADES)" VIEWS_OUT=$(1)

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
	@for pair in $(foreach grade,$(HANDOFF_GRADES),$(grade):$(call handoff_sdc,$(CLUSTER),$(grade),func)); do \
	  grade=$${pair%%:*} sdc=$${pair#*:}; \
	  sed -f tests/cases/views_output_unbudgeted.sed $$sdc > $(VIEWS_CHECKS)/bad/sdc/$$(basename $$sdc); \
	  cmp -s $$sdc $(VIEWS_CHECKS)/bad/sdc/$$(basename $$sdc) && { echo "check-views-bad: the case changes nothing in $$sdc"; exit 1; }; \
	  $(call views_env,$(VIEWS_CHECKS)/bad/modes_$$grade) VIEWS_CORNERS=slow VIEWS_MODES=func VIEWS_GRADES=$$grade \
	    VIEWS_CLUSTER_SDC_DIR=$(VIEWS_CHECKS)/bad/sdc \
	    scripts/expect_failure "FAIL views_modes func slow $(call grade_label,$$grade)" scripts/check_views modes || exit 1; \
	done
	@echo "check_views failed each spoiled view, as it must"
