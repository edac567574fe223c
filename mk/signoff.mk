# Sign-off of both parts, each level at each of its grades, from a clean checkout

SIGNOFF_JOBS ?= 8

# Arguments of the sign-off runs, such as --release for a release. The full part's 1.1 GHz runs take
# SIGNOFF_GRADE_ARGS, and the derivatives' runs SIGNOFF_DERIVATIVE_ARGS, which a release empties when that level has
# to stay open.
SIGNOFF_ARGS ?=
SIGNOFF_GRADE_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_DERIVATIVE_ARGS ?= $(SIGNOFF_ARGS)
export SIGNOFF_ARGS SIGNOFF_GRADE_ARGS SIGNOFF_DERIVATIVE_ARGS

# Derivatives that make signoff builds and signs off after the full part
SIGNOFF_DERIVATIVES ?= r6

# Configuration and arguments of a run: $(1) level, $(2) grade
signoff_config = signoff/$(1)$(PART_SUFFIX)$(call grade_tag,$(2)).toml
signoff_args = $(if $(filter-out full,$(PART)),$(SIGNOFF_DERIVATIVE_ARGS),$(if $(filter 1000,$(2)),$(SIGNOFF_ARGS),$(SIGNOFF_GRADE_ARGS)))

.PHONY: signoff signoff-part signoff-derivatives signoff-layouts signoff-layout-tile signoff-layout-cluster signoff-tile \
  signoff-cluster signoff-checks signoff-verdicts

# Sign off the full part, then each derivative in a make of its own, so that neither depends on the other's files
signoff: signoff-part signoff-derivatives
	@$(MAKE) --no-print-directory signoff-verdicts
	$(foreach part,$(SIGNOFF_DERIVATIVES),@$(MAKE) --no-print-directory PART=$(part) signoff-verdicts$(newline))

signoff-derivatives:
	$(foreach part,$(SIGNOFF_DERIVATIVES),$(MAKE) PART=$(part) signoff-part$(newline))

# Build every level of the part to GDS, tile first, sign off each grade on the same layouts and run the own checks
signoff-part: signoff-layouts signoff-tile signoff-cluster signoff-checks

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

# Each level's verdict, read from its run; an open level is named, and make signoff fails on any other
signoff-verdicts:
	@for config in $(foreach grade,$(GRADES),$(call signoff_config,$(TILE),$(grade)) $(call signoff_config,$(CLUSTER),$(grade))); do \
	  level=$$(basename $$config .toml); report=$(SIGNOFF_RUNS)/$$level/report.json; \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report 2>/dev/null) \
	    || { echo "signoff: $$level has no report $$report"; exit 1; }; \
	  case $$verdict in \
	    PASS) echo "signoff: $$level SIGNOFF PASS" ;; \
	    OPEN) echo "signoff: $$level SIGNOFF OPEN, not signed off: its pending items stay open" ;; \
	    *) echo "signoff: $$level SIGNOFF $$verdict"; exit 1 ;; \
	  esac; \
	done

# Checks whose failure lets the other checks run on; make signoff names each that failed at its end
SIGNOFF_DEFERRED = $(CHECKS)/signoff_deferred_failures

# Checks of the full part alone: its power caps and the faults of the stop on error, which build the bench at eight rows
PART_ONLY_CHECKS := $(if $(filter full,$(PART)),check-power-caps bench-stop-mutants)

signoff-checks: signoff-cluster
	@mkdir -p $(CHECKS) && rm -f $(SIGNOFF_DEFERRED)
	$(if $(filter check-power-caps,$(PART_ONLY_CHECKS)),$(MAKE) check-power-caps || echo check-power-caps >> $(SIGNOFF_DEFERRED))
	$(MAKE) check-part-settings check-floorplan check-floorplan-cluster check-floorplan-bad check-floorplan-cluster-bad
	$(MAKE) checks CHECK_STAGE=final
	$(MAKE) check-reset-unknowns-netlist
	$(MAKE) scan-shift scan-shift-bad
	$(MAKE) flat-timing
	$(MAKE) port-budgets port-budgets-bad
	$(MAKE) power-breakdown power-breakdown-bad
	$(if $(filter bench-stop-mutants,$(PART_ONLY_CHECKS)),$(MAKE) bench-stop-mutants)
	$(MAKE) handoff check-views
	@if [ -s $(SIGNOFF_DEFERRED) ]; then \
	  echo "signoff-checks: $$(paste -sd ' ' $(SIGNOFF_DEFERRED)) failed, and every other check passed"; exit 1; \
	fi
