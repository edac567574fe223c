# Continuous integration

SIGNOFF_CI := $(BUILD)/signoff/ci
CI_JOBS ?= 8

.PHONY: ci ci-function ci-early ci-checks ci-derivative

ci: ci-function ci-flow ci-early ci-checks ci-derivative
	@echo "ci: all steps passed"

# Design descriptions, bench, coverage and mutants at both levels
ci-function:
	signoff run signoff/mxe_tile.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/tile_function
	signoff run signoff/mxe_cluster.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/cluster_function

# Constraints and taps before routing at each grade: the tile's placed DEF, the top's synthesized netlist
ci-early: $(GRADES:%=ci-early-%)

# Early runs of one grade: $(1) grade
define ci_early_rules
.PHONY: ci-early-$(1)
ci-early-$(1): place-tile abstract-tile synth-cluster
	signoff run $$(call signoff_config,$(TILE),$(1)) -j $(CI_JOBS) --early $(BUILD)/$(TILE)/place.def --out $(SIGNOFF_CI)/tile$(call grade_tag,$(1))_early
	signoff run $$(call signoff_config,$(CLUSTER),$(1)) -j $(CI_JOBS) --early $(BUILD)/$(CLUSTER)/synth/synth.v --out $(SIGNOFF_CI)/cluster$(call grade_tag,$(1))_early
endef
$(foreach grade,$(GRADES),$(eval $(call ci_early_rules,$(grade))))

# Own checks that need no routed layout, each with its failing case, and the failing cases of the metal-only change's
# scripts and of the power caps on small inputs of their own
ci-checks: place-tile
	$(MAKE) check-slvt-tile check-slvt-bad check-reset-unknowns check-reset-unknowns-bad check-clock-gating check-clock-gating-bad check-directed check-directed-bad check-contracts check-contracts-bad check-sram-hooks check-sram-hooks-bad check-scan-inputs check-scan-inputs-bad scan-shift-tile scan-shift-bad SCAN_STAGE=place
	$(MAKE) check-base-layers-bad check-splice-nets-bad check-reset-unknowns-netlist-bad check-power-caps-bad

# The six-row derivative: the bench, the hook faults and the contract assertions at six rows, each part's settings in
# its design descriptions, and the function checks of sign-off at both levels
ci-derivative:
	$(MAKE) check-part-settings check-part-settings-bad
	$(MAKE) PART=r6 bench check-part-settings check-part-settings-bad check-sram-hooks check-sram-hooks-bad check-contracts
	signoff run signoff/mxe_tile_r6.toml -j $(CI_JOBS) --only lock,design,bench --out $(SIGNOFF_CI)/tile_r6_function
	signoff run signoff/mxe_cluster_r6.toml -j $(CI_JOBS) --only lock,design,bench --out $(SIGNOFF_CI)/cluster_r6_function
