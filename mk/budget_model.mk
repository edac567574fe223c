# Budget timing model of the tile, which the top's ECO reads in place of the tile's timing views

TILE_BUDGET := $(BUILD)/$(TILE)/budget
TILE_BUDGET_CORNERS := slow fast

# The top's clock uncertainty (constraints/mxe_cluster_common.sdc), which every budget arc gives back
TILE_BUDGET_SETUP_ALLOWANCE := 30
TILE_BUDGET_HOLD_ALLOWANCE := 8

export TILE_BUDGET_MODEL_SLOW := $(TILE_BUDGET)/$(TILE)_budget_slow.lib
export TILE_BUDGET_MODEL_FAST := $(TILE_BUDGET)/$(TILE)_budget_fast.lib

# Generate the model of one corner, from the tile's final layout in a session of that corner alone and from its
# timing view, with the budget shares of the grade that the flow closes on: $(1) corner
define budget_model_rules
$(BUILD)/$(TILE)/stamps/budget_$(1).sha: $(BUILD)/$(TILE)/final.odb $(BUILD)/handoff/$(TILE)/$(TILE).spef \
  $(BUILD)/$(TILE)/abstract/$(TILE)_$(1).lib $($(TILE)_SDC_budget) $(wildcard constraints/$(TILE)_*.sdc) \
  scripts/budget_model_insertion.tcl scripts/budget_model.py flow/common/procs.tcl FORCE
	$$(call stamp,$($(TILE)_LEFS) $($(TILE)_LIBS_$(1)) $(TILE_BUDGET_SETUP_ALLOWANCE) $(TILE_BUDGET_HOLD_ALLOWANCE))
$(TILE_BUDGET)/$(TILE)_budget_$(1).lib: $(BUILD)/$(TILE)/stamps/budget_$(1).sha
	@mkdir -p $(TILE_BUDGET) $(BUILD)/$(TILE)/logs
	@echo "budget model: $(TILE) $(1)"
	@$(call layout_env,$(TILE),$(1)) CORNER=$(1) SDC_FILE=$($(TILE)_SDC_budget) VIEWS_SPEF=$(BUILD)/handoff/$(TILE)/$(TILE).spef \
	  BUDGET_INSERTION_OUT=$(TILE_BUDGET)/insertion_$(1).txt \
	  $(call timing_session,scripts/budget_model_insertion.tcl) 2>&1 | tee $(BUILD)/$(TILE)/logs/budget_$(1).log
	$(call log_gate,$(BUILD)/$(TILE)/logs/budget_$(1).log)
	python3 scripts/budget_model.py --view $(BUILD)/$(TILE)/abstract/$(TILE)_$(1).lib \
	  --figures $(TILE_BUDGET)/insertion_$(1).txt --setup-allowance $(TILE_BUDGET_SETUP_ALLOWANCE) \
	  --hold-allowance $(TILE_BUDGET_HOLD_ALLOWANCE) --output $$@
endef
$(foreach corner,$(TILE_BUDGET_CORNERS),$(eval $(call budget_model_rules,$(corner))))

.PHONY: budget-model
budget-model: $(TILE_BUDGET_MODEL_SLOW) $(TILE_BUDGET_MODEL_FAST)

# The top's ECO times the tile pins through the model
$(BUILD)/$(CLUSTER)/stamps/eco.sha: $(TILE_BUDGET_MODEL_SLOW) $(TILE_BUDGET_MODEL_FAST) flow/$(CLUSTER)/budget_model.tcl

# Budget model check: each station arc counts from the tile's edge, and each budget hold check is credited: $(1) corner,
# $(2) constraints in place of the functional ones
BUDGET_CHECK_STAGE ?= final
BUDGET_CHECK := $(BUILD)/checks/budget_model
budget_check = $(call layout_env,$(CLUSTER),$(1)) $(if $(2),SDC_FILE=$(2)) CORNER=$(1) BUDGET_CHECK_STAGE=$(BUDGET_CHECK_STAGE) \
  BUDGET_FIGURES=$(TILE_BUDGET)/insertion_$(1).txt $(call check_session,$(THREADS)) scripts/check_budget_model.tcl

.PHONY: check-budget-model check-budget-model-bad
check-budget-model: $(TILE_BUDGET_MODEL_SLOW) $(TILE_BUDGET_MODEL_FAST) $(BUILD)/$(CLUSTER)/$(BUDGET_CHECK_STAGE).odb
	@mkdir -p $(BUDGET_CHECK)
	$(call budget_check,slow) 2>&1 | tee $(BUDGET_CHECK)/slow.log | grep check_budget_model
	$(call budget_check,fast) 2>&1 | tee $(BUDGET_CHECK)/fast.log | grep check_budget_model

# The same with a model whose arcs lack the insertion delay, and with the credit turned off, each of which must fail
check-budget-model-bad: $(TILE_BUDGET_MODEL_SLOW) $(BUILD)/$(CLUSTER)/$(BUDGET_CHECK_STAGE).odb
	@mkdir -p $(BUDGET_CHECK)/bad
	sed -f tests/cases/budget_model_no_insertion.sed $(TILE_BUDGET)/insertion_slow.txt > $(BUDGET_CHECK)/bad/insertion_slow.txt
	python3 scripts/budget_model.py --view $(BUILD)/$(TILE)/abstract/$(TILE)_slow.lib --figures $(BUDGET_CHECK)/bad/insertion_slow.txt \
	  --setup-allowance $(TILE_BUDGET_SETUP_ALLOWANCE) --hold-allowance $(TILE_BUDGET_HOLD_ALLOWANCE) \
	  --output $(BUDGET_CHECK)/bad/$(TILE)_budget_slow.lib
	scripts/expect_failure "FAIL check_budget_model slow: .*from the top.s mean arrival" \
	  env TILE_BUDGET_MODEL_SLOW=$(BUDGET_CHECK)/bad/$(TILE)_budget_slow.lib $(call budget_check,slow)
	cat $($(CLUSTER)_SDC_func) tests/cases/budget_credit_off.sdc > $(BUDGET_CHECK)/bad/credit_off.sdc
	scripts/expect_failure "FAIL check_budget_model slow: .*without credit" env $(call budget_check,slow,$(BUDGET_CHECK)/bad/credit_off.sdc)

checks: check-budget-model
checks-bad: check-budget-model-bad
