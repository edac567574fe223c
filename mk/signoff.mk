# Sign-off of both levels at both speed grades from a clean checkout

SIGNOFF_JOBS ?= 8

# Arguments of the sign-off runs, such as --release for a release. The 1.1 GHz runs take SIGNOFF_GRADE_ARGS, which
# a release empties when the faster grade has to stay open.
SIGNOFF_ARGS ?=
SIGNOFF_GRADE_ARGS ?= $(SIGNOFF_ARGS)

# Configuration and arguments of a run: $(1) level, $(2) grade
signoff_config = signoff/$(1)$(call grade_tag,$(2)).toml
signoff_args = $(if $(filter 1000,$(2)),$(SIGNOFF_ARGS),$(SIGNOFF_GRADE_ARGS))

.PHONY: signoff signoff-layouts signoff-layout-tile signoff-layout-cluster signoff-tile signoff-cluster signoff-checks

# Build every level to GDS, tile first, then sign off both grades on the same layouts and run the project's own checks
signoff: signoff-layouts signoff-tile signoff-cluster signoff-checks

signoff-layouts: signoff-layout-tile signoff-layout-cluster
signoff-layout-tile: final-tile gds-tile abstract-tile picture-tile
signoff-layout-cluster: signoff-layout-tile final-cluster gds-cluster picture-cluster

signoff-tile: $(GRADES:%=signoff-tile-%)
signoff-cluster: $(GRADES:%=signoff-cluster-%)

# Sign-off runs of one grade: $(1) grade. Each top reads the report of the tile's run of its grade.
define signoff_grade_rules
.PHONY: signoff-tile-$(1) signoff-cluster-$(1)
signoff-tile-$(1): signoff-layout-tile
	signoff run $(call signoff_config,$(TILE),$(1)) -j $(SIGNOFF_JOBS) $$(call signoff_args,$(TILE),$(1))
signoff-cluster-$(1): signoff-tile-$(1) signoff-layout-cluster
	signoff run $(call signoff_config,$(CLUSTER),$(1)) -j $(SIGNOFF_JOBS) $$(call signoff_args,$(CLUSTER),$(1))
endef
$(foreach grade,$(GRADES),$(eval $(call signoff_grade_rules,$(grade))))

# Checks whose failure lets the other checks run on; make signoff names each that failed at its end
SIGNOFF_DEFERRED = $(CHECKS)/signoff_deferred_failures

signoff-checks: signoff-cluster
	@mkdir -p $(CHECKS) && rm -f $(SIGNOFF_DEFERRED)
	$(MAKE) check-power-caps || echo check-power-caps >> $(SIGNOFF_DEFERRED)
	$(MAKE) check-floorplan check-floorplan-cluster check-floorplan-bad check-floorplan-cluster-bad
	$(MAKE) checks CHECK_STAGE=final
	$(MAKE) check-reset-unknowns-netlist
	$(MAKE) scan-shift scan-shift-bad
	$(MAKE) flat-timing
	$(MAKE) port-budgets port-budgets-bad
	$(MAKE) power-breakdown power-breakdown-bad
	$(MAKE) bench-stop-mutants
	@if [ -s $(SIGNOFF_DEFERRED) ]; then \
	  echo "signoff-checks: $$(paste -sd ' ' $(SIGNOFF_DEFERRED)) failed, and every other check passed"; exit 1; \
	fi
