# Project checks

CHECKS := $(BUILD)/checks
CHECK_STAGE ?= place
CHECK_TREE = $(if $(filter floorplan pdn scan place,$(CHECK_STAGE)),0,1)
CHECK_SPEF ?=
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func bist shift

include tools/four_state.mk

.PHONY: checks checks-bad
checks: check-slvt check-sram-slack check-reset-unknowns
checks-bad: check-slvt-bad check-sram-slack-bad check-reset-unknowns-bad flat-timing-bad

# SLVT share at each level
.PHONY: check-slvt check-slvt-tile check-slvt-cluster check-slvt-bad
check-slvt: check-slvt-tile check-slvt-cluster
check-slvt-tile: $(BUILD)/$(TILE)/$(CHECK_STAGE).def
	scripts/check_slvt $(TILE) $<
check-slvt-cluster: $(BUILD)/$(CLUSTER)/$(CHECK_STAGE).def
	scripts/check_slvt $(CLUSTER) $<
check-slvt-bad:
	scripts/expect_failure "FAIL slvt_share" scripts/check_slvt slvt_over_limit tests/cases/slvt_over_limit.v

# Setup slack of the tile's SRAM paths in the functional mode
.PHONY: check-sram-slack check-sram-slack-bad
check-sram-slack: $(BUILD)/$(TILE)/$(CHECK_STAGE).def
	CHECK_TREE=$(CHECK_TREE) scripts/check_sram_slack $(TILE) $< constraints/$(TILE)_func.sdc $(CHECK_SPEF)
check-sram-slack-bad: $(BUILD)/$(TILE)/$(CHECK_STAGE).def
	CHECK_TREE=$(CHECK_TREE) scripts/expect_failure "FAIL sram_slack" \
	  scripts/check_sram_slack $(TILE) $< tests/cases/sram_slack_squeezed.sdc $(CHECK_SPEF)

# Control outputs of the cluster after reset, in four states
RESET_UNKNOWNS_FILES = rtl/mxe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
  $(sort $(wildcard rtl/cluster/*.sv)) $(sort $(wildcard sram/*.sv)) $(sort $(wildcard tb/cells/*.sv)) scripts/reset_unknowns_tb.sv

.PHONY: check-reset-unknowns check-reset-unknowns-bad
check-reset-unknowns:
	@mkdir -p $(CHECKS)/reset_unknowns
	printf '%s\n' $(RESET_UNKNOWNS_FILES) > $(CHECKS)/reset_unknowns/files.f
	scripts/check_reset_unknowns $(CHECKS)/reset_unknowns/run.log \
	  $(call four_state_sim,$(CHECKS)/reset_unknowns/files.f,reset_unknowns_tb)
check-reset-unknowns-bad:
	@mkdir -p $(CHECKS)/reset_unknowns
	printf '%s\n' $(RESET_UNKNOWNS_FILES) > $(CHECKS)/reset_unknowns/files.f
	scripts/expect_failure "control output is unknown" scripts/check_reset_unknowns $(CHECKS)/reset_unknowns/bad.log \
	  $(call four_state_sim,$(CHECKS)/reset_unknowns/files.f,reset_unknowns_tb,-f tests/cases/reset_unknowns_no_reset.f)

# Flat timing across both levels, from the netlists and parasitics of the sign-off runs
.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p $(CHECKS)/flat_timing && rm -f $(CHECKS)/flat_timing/*.log
	@status=0; for corner in $(FLAT_CORNERS); do pids=""; \
	  for mode in $(FLAT_MODES); do \
	    scripts/flat_timing $$corner $$mode > $(CHECKS)/flat_timing/$$mode.$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	grep -h -E '^(PASS|FAIL)' $(CHECKS)/flat_timing/*.log; \
	for log in $(CHECKS)/flat_timing/*.log; do grep -q -E '^(PASS|FAIL) flat_timing' $$log || { echo "FAIL flat_timing: no verdict in $$log"; status=1; }; done; \
	exit $$status
flat-timing-bad:
	scripts/expect_failure "FAIL flat_timing func SS" scripts/flat_timing SS func tests/cases/flat_timing_squeezed.sdc
