# Project checks

CHECKS := $(BUILD)/checks
CHECK_STAGE ?= place
CHECK_TREE = $(if $(filter floorplan pdn scan place,$(CHECK_STAGE)),0,1)
CHECK_SPEF ?=
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func bist shift
FLAT_OUT ?= $(CHECKS)/flat_timing

include tools/four_state.mk

.PHONY: checks checks-bad
checks: check-slvt check-sram-slack check-scan-inputs check-reset-unknowns check-clock-gating check-directed \
  check-contracts check-sram-hooks check-sram-hooks-netlist
checks-bad: check-slvt-bad check-sram-slack-bad check-scan-inputs-bad check-reset-unknowns-bad flat-timing-bad \
  check-clock-gating-bad check-directed-bad check-contracts-bad check-reset-unknowns-netlist-bad check-base-layers-bad \
  check-splice-nets-bad check-sram-hooks-bad check-power-caps-bad rc-correlation-bad

# Floorplan checks on spoiled layouts, beside check-floorplan-bad
.PHONY: check-floorplan-outline-bad check-floorplan-spares-bad check-floorplan-cluster-bad
check-floorplan-bad: check-floorplan-outline-bad check-floorplan-spares-bad

check-floorplan-outline-bad: $(BUILD)/$(TILE)/bad/old_outline.def
	CHECK_SESSION="$(call check_session,$(THREADS))" scripts/expect_failure "FAIL utilization" scripts/check_floorplan $(TILE) $<

$(BUILD)/$(TILE)/bad/old_outline.def: $(BUILD)/$(TILE)/place.def tests/cases/floorplan_old_outline.tcl
	@mkdir -p $(@D)
	CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" GOOD_DEF=$< BAD_DEF=$@ $(call check_session,$(THREADS)) tests/cases/floorplan_old_outline.tcl

check-floorplan-spares-bad: $(BUILD)/$(TILE)/bad/no_spares.def
	CHECK_SESSION="$(call check_session,$(THREADS))" scripts/expect_failure "FAIL spares" scripts/check_floorplan $(TILE) $<

$(BUILD)/$(TILE)/bad/no_spares.def: $(BUILD)/$(TILE)/place.def tests/cases/floorplan_no_spares.tcl
	@mkdir -p $(@D)
	CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" GOOD_DEF=$< BAD_DEF=$@ $(call check_session,$(THREADS)) tests/cases/floorplan_no_spares.tcl

check-floorplan-cluster-bad: $(BUILD)/$(CLUSTER)/bad/place.def
	CHECK_SESSION="$(call check_session,$(THREADS))" CHECK_BLOCK_LEFS=$(BUILD)/$(TILE)/abstract/$(TILE).lef \
	  scripts/check_floorplan $(CLUSTER) $< > $(BUILD)/$(CLUSTER)/bad/check.log || true
	grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/$(CLUSTER)/bad/check.log
	@for check in tiles pins scan spare_reach stations; do \
	  grep -q "^FAIL $$check:" $(BUILD)/$(CLUSTER)/bad/check.log || { echo "check_floorplan missed the spoiled $$check"; exit 1; }; \
	done
	@echo "check_floorplan failed the spoiled cluster on tiles, pins, scan, spare reach and stations, as it must"

$(BUILD)/$(CLUSTER)/bad/place.def: $(BUILD)/$(CLUSTER)/place.def $(BUILD)/$(TILE)/abstract/$(TILE).lef tests/cases/floorplan_cluster_bad.tcl
	@mkdir -p $(@D)
	CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(BUILD)/$(TILE)/abstract/$(TILE).lef" GOOD_DEF=$< BAD_DEF=$@ \
	  $(call check_session,$(THREADS)) tests/cases/floorplan_cluster_bad.tcl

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
	CHECK_SESSION="$(call check_session,$(THREADS))" CHECK_TREE=$(CHECK_TREE) scripts/check_sram_slack $(TILE) $< $($(TILE)_SDC_func) $(CHECK_SPEF)

# Each bad case adds its lines to the functional constraints: a squeezed margin, and a macro input left untimed.
check-sram-slack-bad: $(BUILD)/$(TILE)/$(CHECK_STAGE).def
	@mkdir -p $(CHECKS)/sram_slack
	cat $($(TILE)_SDC_func) tests/cases/sram_slack_squeezed.sdc > $(CHECKS)/sram_slack/squeezed.sdc
	CHECK_SESSION="$(call check_session,$(THREADS))" CHECK_TREE=$(CHECK_TREE) scripts/expect_failure "macro sides under 60 ps" \
	  scripts/check_sram_slack $(TILE) $< $(CHECKS)/sram_slack/squeezed.sdc $(CHECK_SPEF)
	cat $($(TILE)_SDC_func) tests/cases/sram_untimed_input.sdc > $(CHECKS)/sram_slack/untimed.sdc
	CHECK_SESSION="$(call check_session,$(THREADS))" CHECK_TREE=$(CHECK_TREE) scripts/expect_failure "untimed pins without a reason" \
	  scripts/check_sram_slack $(TILE) $< $(CHECKS)/sram_slack/untimed.sdc $(CHECK_SPEF)

# Scan inputs of the tile, whose setup the functional and BIST modes cut: every pin that they reach must be the SI
# pin of a scan flop that ignores it with scan_en at 0
.PHONY: check-scan-inputs check-scan-inputs-bad
check-scan-inputs: $(BUILD)/$(TILE)/$(CHECK_STAGE).v
	scripts/check_scan_inputs $< $($(TILE)_LIBS_slow)

# Each case spoils a copy of the netlist and names, on its second line, the verdict it must draw.
SCAN_INPUTS_BAD = $(patsubst tests/cases/scan_inputs_%.sed,check-scan-inputs-bad-%,$(wildcard tests/cases/scan_inputs_*.sed))
.PHONY: $(SCAN_INPUTS_BAD)
check-scan-inputs-bad: $(SCAN_INPUTS_BAD)
$(SCAN_INPUTS_BAD): check-scan-inputs-bad-%: tests/cases/scan_inputs_%.sed $(BUILD)/$(TILE)/$(CHECK_STAGE).v
	@mkdir -p $(CHECKS)/scan_inputs
	sed -f $< $(BUILD)/$(TILE)/$(CHECK_STAGE).v > $(CHECKS)/scan_inputs/$*.v
	@! cmp -s $(BUILD)/$(TILE)/$(CHECK_STAGE).v $(CHECKS)/scan_inputs/$*.v || { echo "check-scan-inputs-bad: $< changes nothing"; exit 1; }
	@verdict="$$(sed -n 's/^# Expected: //p' $<)"; \
	[ -n "$$verdict" ] || { echo "check-scan-inputs-bad: $< names no expected verdict"; exit 1; }; \
	echo "scripts/expect_failure \"$$verdict\" scripts/check_scan_inputs $(CHECKS)/scan_inputs/$*.v ..."; \
	scripts/expect_failure "$$verdict" scripts/check_scan_inputs $(CHECKS)/scan_inputs/$*.v $($(TILE)_LIBS_slow)

# Control outputs of the cluster after reset, in four states
RESET_UNKNOWNS_FILES = rtl/mxe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
  $(sort $(wildcard rtl/cluster/*.sv)) $(sort $(wildcard sram/*.sv)) $(sort $(wildcard tb/cells/*.sv)) scripts/reset_unknowns_tb.sv

.PHONY: check-reset-unknowns check-reset-unknowns-bad
check-reset-unknowns:
	@mkdir -p $(CHECKS)/reset_unknowns
	printf '%s\n' $(RESET_UNKNOWNS_FILES) > $(CHECKS)/reset_unknowns/files.f
	scripts/check_reset_unknowns $(CHECKS)/reset_unknowns/run.log \
	  $(call four_state_sim,$(CHECKS)/reset_unknowns/files.f,reset_unknowns_tb)

# The same run with no reset pulse, from the case's plusargs
check-reset-unknowns-bad: tests/cases/reset_unknowns_no_reset.args
	@mkdir -p $(CHECKS)/reset_unknowns
	printf '%s\n' $(RESET_UNKNOWNS_FILES) > $(CHECKS)/reset_unknowns/files.f
	scripts/expect_failure "control output is unknown" scripts/check_reset_unknowns $(CHECKS)/reset_unknowns/bad.log \
	  $(call four_state_sim,$(CHECKS)/reset_unknowns/files.f,reset_unknowns_tb,$(file <$<))

# Control outputs of a cluster netlist after reset, in four states, and a register that no output shows if one is named
# (the pin of a spare flop that a metal-only change uses, such as spare_5_3_0.QN)
RESET_CLUSTER_NETLIST ?= $(BUILD)/$(CLUSTER)/final.v
RESET_TILE_NETLIST ?= $(BUILD)/$(TILE)/final.v
RESET_REGISTER ?=
RESET_NETLIST_CHECKS = $(CHECKS)/reset_unknowns_netlist

.PHONY: check-reset-unknowns-netlist check-reset-unknowns-netlist-bad
check-reset-unknowns-netlist:
	scripts/reset_unknowns_netlist $(RESET_NETLIST_CHECKS) $(RESET_CLUSTER_NETLIST) $(RESET_TILE_NETLIST) $(RESET_REGISTER) -- \
	  $(call four_state_netlist_sim,$(RESET_NETLIST_CHECKS)/files.f,reset_unknowns_tb)

# Small netlists of kit cells with the cluster's ports: the register cleared by reset must pass, and the same register
# without its reset must fail
check-reset-unknowns-netlist-bad: tests/cases/reset_unknowns_small_netlists.py
	@rm -rf $(RESET_NETLIST_CHECKS)/case && mkdir -p $(RESET_NETLIST_CHECKS)/case
	python3 tests/cases/reset_unknowns_small_netlists.py $(RESET_NETLIST_CHECKS)/case
	scripts/reset_unknowns_netlist $(RESET_NETLIST_CHECKS)/case/good $(RESET_NETLIST_CHECKS)/case/cluster.v \
	  $(RESET_NETLIST_CHECKS)/case/tile.v u_state.QN -- \
	  $(call four_state_netlist_sim,$(RESET_NETLIST_CHECKS)/case/good/files.f,reset_unknowns_tb)
	scripts/expect_failure "judged register is x" scripts/reset_unknowns_netlist $(RESET_NETLIST_CHECKS)/case/bad \
	  $(RESET_NETLIST_CHECKS)/case/cluster_unreset.v $(RESET_NETLIST_CHECKS)/case/tile.v u_state.QN -- \
	  $(call four_state_netlist_sim,$(RESET_NETLIST_CHECKS)/case/bad/files.f,reset_unknowns_tb)

# Flat timing across both levels at each grade, from the netlists and parasitics of the grade's sign-off runs
FLAT_GRADES ?= $(GRADES)

# Name a grade by its frequency, such as 1.1 GHz
grade_label = $$(awk -v grade=$(1) 'BEGIN { printf "%.1f GHz", grade / 1000 }')

# Time the modes of one grade at one corner side by side: $(1) grade, $(2) corner
flat_timing_modes = echo "flat-timing: $(FLAT_MODES) at $(2), $(call grade_label,$(1))"; pids=""; $(foreach mode,$(FLAT_MODES),\
  scripts/flat_timing --grade $(1) $(2) $(mode) $($(CLUSTER)_SDC_$(1)_$(mode)) > $(FLAT_OUT)/$(1).$(mode).$(2).log 2>&1 & pids="$$pids $$!";) \
  for pid in $$pids; do wait $$pid || status=1; done;

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p $(FLAT_OUT) && rm -f $(FLAT_OUT)/*.log
	@status=0; $(foreach grade,$(FLAT_GRADES),$(foreach corner,$(FLAT_CORNERS),$(call flat_timing_modes,$(grade),$(corner)))) \
	for log in $(foreach grade,$(FLAT_GRADES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_MODES:%=$(FLAT_OUT)/$(grade).%.$(corner).log))); do \
	  grep -h -E '^(PASS|FAIL) flat_timing' $$log || { echo "FAIL flat_timing: no verdict in $$log"; status=1; }; \
	done; \
	exit $$status

# Squeeze the functional mode of each grade, which must then fail at SS
flat-timing-bad:
	@mkdir -p $(CHECKS)/flat_timing
	@for pair in $(foreach grade,$(FLAT_GRADES),$(grade):$($(CLUSTER)_SDC_$(grade)_func)); do \
	  grade=$${pair%%:*} sdc=$${pair#*:}; \
	  echo "flat-timing-bad: $$sdc with tests/cases/flat_timing_squeezed.sdc"; \
	  cat $$sdc tests/cases/flat_timing_squeezed.sdc > $(CHECKS)/flat_timing/squeezed_$$grade.sdc; \
	  scripts/expect_failure "FAIL flat_timing func SS $(call grade_label,$$grade)" \
	    scripts/flat_timing --grade $$grade SS func $(CHECKS)/flat_timing/squeezed_$$grade.sdc || exit 1; \
	done

# Gated clocks of the cluster and the SRAM macro pins, counted edge by edge in four states
CLOCK_GATING_FILES = rtl/mxe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
  $(sort $(wildcard rtl/cluster/*.sv)) $(sort $(wildcard sram/*.sv)) $(sort $(wildcard tb/cells/*.sv)) scripts/clock_gating_tb.sv
CLOCK_GATING_BAD = $(patsubst tests/cases/clock_gate_%.sed,check-clock-gating-bad-%,$(wildcard tests/cases/clock_gate_*.sed))

# The BIST run must report B1 of every tile, whose model sticks bit 0 of each read at 1.
CLOCK_GATING_ARGS = '+sram_fault=g_bank[1].u_bank_b'

.PHONY: check-clock-gating check-clock-gating-bad $(CLOCK_GATING_BAD)
check-clock-gating:
	@mkdir -p $(CHECKS)/clock_gating
	printf '%s\n' $(CLOCK_GATING_FILES) > $(CHECKS)/clock_gating/files.f
	scripts/check_clock_gating $(CHECKS)/clock_gating/run.log \
	  $(call four_state_sim,$(CHECKS)/clock_gating/files.f,clock_gating_tb,$(CLOCK_GATING_ARGS))

# Each case plants one mutant into a copy of the sources and names, on its second line, the verdict it must draw.
check-clock-gating-bad: $(CLOCK_GATING_BAD)
$(CLOCK_GATING_BAD): check-clock-gating-bad-%: tests/cases/clock_gate_%.sed
	@rm -rf $(CHECKS)/clock_gating/$* && mkdir -p $(CHECKS)/clock_gating/$*
	@planted=0; for file in $(CLOCK_GATING_FILES); do \
	  mkdir -p $(CHECKS)/clock_gating/$*/$$(dirname $$file) && sed -f $< $$file > $(CHECKS)/clock_gating/$*/$$file || exit 1; \
	  cmp -s $$file $(CHECKS)/clock_gating/$*/$$file || { echo "check-clock-gating-bad: $* planted in $$file"; planted=1; }; \
	done; \
	[ $$planted = 1 ] || { echo "check-clock-gating-bad: $< changes no source"; exit 1; }
	printf '$(CHECKS)/clock_gating/$*/%s\n' $(CLOCK_GATING_FILES) > $(CHECKS)/clock_gating/$*/files.f
	@verdict="$$(sed -n 's/^# Expected: //p' $<)"; \
	[ -n "$$verdict" ] || { echo "check-clock-gating-bad: $< names no expected verdict"; exit 1; }; \
	echo "scripts/expect_failure \"$$verdict\" scripts/check_clock_gating ..."; \
	scripts/expect_failure "$$verdict" scripts/check_clock_gating $(CHECKS)/clock_gating/$*/run.log \
	  $(call four_state_sim,$(CHECKS)/clock_gating/$*/files.f,clock_gating_tb,$(CLOCK_GATING_ARGS))

# Directed runs of the cluster in four states, against the model and at the macro pins
DIRECTED_FILES = rtl/mxe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
  $(sort $(wildcard rtl/cluster/*.sv)) $(sort $(wildcard sram/*.sv)) $(sort $(wildcard tb/cells/*.sv)) \
  model/mxe_model_pkg.sv scripts/directed_tb.sv
DIRECTED_BAD = $(patsubst tests/cases/directed_%.sed,check-directed-bad-%,$(wildcard tests/cases/directed_*.sed))

.PHONY: check-directed check-directed-bad $(DIRECTED_BAD)
check-directed:
	@mkdir -p $(CHECKS)/directed
	printf '%s\n' $(DIRECTED_FILES) > $(CHECKS)/directed/files.f
	scripts/check_directed $(CHECKS)/directed/run.log $(call four_state_sim,$(CHECKS)/directed/files.f,directed_tb)

# Each case plants one mutant into a copy of the sources and names, on its second line, the verdict it must draw.
check-directed-bad: $(DIRECTED_BAD)
$(DIRECTED_BAD): check-directed-bad-%: tests/cases/directed_%.sed
	@rm -rf $(CHECKS)/directed/$* && mkdir -p $(CHECKS)/directed/$*
	@planted=0; for file in $(DIRECTED_FILES); do \
	  mkdir -p $(CHECKS)/directed/$*/$$(dirname $$file) && sed -f $< $$file > $(CHECKS)/directed/$*/$$file || exit 1; \
	  cmp -s $$file $(CHECKS)/directed/$*/$$file || { echo "check-directed-bad: $* planted in $$file"; planted=1; }; \
	done; \
	[ $$planted = 1 ] || { echo "check-directed-bad: $< changes no source"; exit 1; }
	printf '$(CHECKS)/directed/$*/%s\n' $(DIRECTED_FILES) > $(CHECKS)/directed/$*/files.f
	@verdict="$$(sed -n 's/^# Expected: //p' $<)"; \
	[ -n "$$verdict" ] || { echo "check-directed-bad: $< names no expected verdict"; exit 1; }; \
	echo "scripts/expect_failure \"$$verdict\" scripts/check_directed ..."; \
	scripts/expect_failure "$$verdict" scripts/check_directed $(CHECKS)/directed/$*/run.log \
	  $(call four_state_sim,$(CHECKS)/directed/$*/files.f,directed_tb)

# Contract assertions of the tiles. Every bench run stays silent from random starts of the tiles, and each case plants
# a breach of the contract between dispatch and the tiles, which the bench must miss with the assertions taken out and
# which must fail on the assertion that the case names with them in. The bad cases are inputs that the check refuses.
CONTRACT_FILES = $(BENCH_RTL) $(BENCH_TB)
CONTRACT_STARTS := 1 2 3 4
CONTRACT_RUNS := +test=tensor_real +test=tensor_complex +test=modes
export CONTRACT_ASSERTIONS := contract_gemm contract_tin
CONTRACT_CASES = $(patsubst tests/cases/contract_%.sed,check-contracts-%,$(filter-out tests/cases/contract_bad_% tests/cases/contract_start_%,$(wildcard tests/cases/contract_*.sed)))
CONTRACT_BAD = $(patsubst tests/cases/contract_bad_%.sed,check-contracts-bad-%,$(wildcard tests/cases/contract_bad_*.sed))
CONTRACT_START_BAD = $(patsubst tests/cases/contract_start_%.sed,check-contracts-start-bad-%,$(wildcard tests/cases/contract_start_*.sed))
contract_sim = $(call four_state_sim,@FILES@,mxe_cluster_tb,$(1)) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: check-contracts check-contracts-bad $(CONTRACT_STARTS:%=check-contracts-start-%) $(CONTRACT_CASES) $(CONTRACT_BAD) \
  $(CONTRACT_START_BAD)
check-contracts: $(CONTRACT_STARTS:%=check-contracts-start-%) $(CONTRACT_CASES)

$(CONTRACT_STARTS:%=check-contracts-start-%): check-contracts-start-%:
	@mkdir -p $(CHECKS)/contracts
	@printf '%s\n' $(CONTRACT_FILES) > $(CHECKS)/contracts/start_$*.f
	set -f; scripts/check_contracts silent $(CHECKS)/contracts/start_$* $(CHECKS)/contracts/start_$*.f $(BENCH_RUNS) -- \
	  $(call contract_sim,$(call random_start,$*,mxe_tile))

$(CONTRACT_CASES): check-contracts-%: tests/cases/contract_%.sed
	@mkdir -p $(CHECKS)/contracts
	@printf '%s\n' $(CONTRACT_FILES) > $(CHECKS)/contracts/$*.f
	scripts/check_contracts case $< $(CHECKS)/contracts/$* $(CHECKS)/contracts/$*.f $(CONTRACT_RUNS) -- $(call contract_sim)

# Each bad case names the verdict that the check must give, and a start case the random start and module that show it
check-contracts-bad: $(CONTRACT_BAD) $(CONTRACT_START_BAD)
$(CONTRACT_START_BAD): check-contracts-start-bad-%: tests/cases/contract_start_%.sed
	@rm -rf $(CHECKS)/contracts/start_bad_$* && mkdir -p $(CHECKS)/contracts/start_bad_$*
	@planted=0; for file in $(CONTRACT_FILES); do \
	  mkdir -p $(CHECKS)/contracts/start_bad_$*/$$(dirname $$file) && sed -f $< $$file > $(CHECKS)/contracts/start_bad_$*/$$file || exit 1; \
	  cmp -s $$file $(CHECKS)/contracts/start_bad_$*/$$file || { echo "check-contracts-bad: $* planted in $$file"; planted=1; }; \
	done; \
	[ $$planted = 1 ] || { echo "check-contracts-bad: $< changes no source"; exit 1; }
	@printf '$(CHECKS)/contracts/start_bad_$*/%s\n' $(CONTRACT_FILES) > $(CHECKS)/contracts/start_bad_$*/files.f
	@set -f; verdict="$$(sed -n 's/^# Verdict: //p' $<)"; start="$$(sed -n 's/^# Start: //p' $<)"; \
	module="$$(sed -n 's/^# Module: //p' $<)"; \
	[ -n "$$verdict" ] && [ -n "$$start" ] && [ -n "$$module" ] || { echo "check-contracts-bad: $< names no verdict, start or module"; exit 1; }; \
	echo "scripts/expect_failure \"$$verdict\" scripts/check_contracts silent ... (start $$start of $$module)"; \
	scripts/expect_failure "$$verdict" scripts/check_contracts silent $(CHECKS)/contracts/start_bad_$*/logs \
	  $(CHECKS)/contracts/start_bad_$*/files.f $(BENCH_RUNS) -- $(call contract_sim,$(call random_start,$$start,$$module))

$(CONTRACT_BAD): check-contracts-bad-%: tests/cases/contract_bad_%.sed
	@mkdir -p $(CHECKS)/contracts
	@printf '%s\n' $(CONTRACT_FILES) > $(CHECKS)/contracts/bad_$*.f
	@verdict="$$(sed -n 's/^# Verdict: //p' $<)"; \
	[ -n "$$verdict" ] || { echo "check-contracts-bad: $< names no verdict"; exit 1; }; \
	echo "scripts/expect_failure \"$$verdict\" scripts/check_contracts case $< ..."; \
	scripts/expect_failure "$$verdict" scripts/check_contracts case $< $(CHECKS)/contracts/bad_$* $(CHECKS)/contracts/bad_$*.f \
	  $(CONTRACT_RUNS) -- $(call contract_sim)

# Flow against sign-off: the flow's extraction and timing of the final layout beside the sign-off runs of each grade,
# each mode at SS and FF; RC_SIGNOFF_OUT names the sign-off runs' folder
RC_SIGNOFF_OUT ?= $(SIGNOFF_RUNS)
RC_GRADES ?= $(GRADES)
.PHONY: rc-correlation rc-correlation-bad
rc-correlation: rc-correlation-$(TILE) rc-correlation-$(CLUSTER)
define rc_correlation_rule
.PHONY: rc-correlation-$(1)
rc-correlation-$(1): $(BUILD)/$(1)/final.odb
	@mkdir -p $(CHECKS)/rc_correlation
	@$(call layout_env,$(1),slow) FAST_LIB_FILES="$($(1)_LIBS_fast)" RC_SESSION="$(call timing_session,)" \
	  RC_SIGNOFF_OUT=$(RC_SIGNOFF_OUT) RC_GRADES="$(RC_GRADES)" RC_EXTRACT_ARGS="-context_depth 1" \
	  scripts/rc_correlation $(1) $(CHECKS)/rc_correlation/$(1) > $(CHECKS)/rc_correlation/$(1).log 2>&1; \
	  status=$$$$?; cat $(CHECKS)/rc_correlation/$(1).log; exit $$$$status
endef
$(foreach level,$(TILE) $(CLUSTER),$(eval $(call rc_correlation_rule,$(level))))

# The tile's sign-off runs with one worst slack of the 1.1 GHz run spoiled, which must stop the comparison before
# any session starts
RC_BAD = $(CHECKS)/rc_correlation/bad
RC_BAD_CASE := tests/cases/rc_signoff_slack_unparsed.sed
rc-correlation-bad:
	@rm -rf $(RC_BAD) && mkdir -p $(RC_BAD)/signoff/$(TILE)_1100
	ln -s $(abspath $(RC_SIGNOFF_OUT)/$(TILE)) $(RC_BAD)/signoff/$(TILE)
	ln -s $(abspath $(RC_SIGNOFF_OUT)/$(TILE)_1100/parasitics) $(RC_BAD)/signoff/$(TILE)_1100/parasitics
	cd $(RC_SIGNOFF_OUT)/$(TILE)_1100 && cp --parents timing/*/*/sta.tsv $(abspath $(RC_BAD))/signoff/$(TILE)_1100/
	@file="$$(sed -n 's/^# File: //p' $(RC_BAD_CASE))"; \
	sed -f $(RC_BAD_CASE) $(RC_SIGNOFF_OUT)/$(TILE)_1100/$$file > $(RC_BAD)/signoff/$(TILE)_1100/$$file || exit 1; \
	! cmp -s $(RC_SIGNOFF_OUT)/$(TILE)_1100/$$file $(RC_BAD)/signoff/$(TILE)_1100/$$file || { echo "rc-correlation-bad: $(RC_BAD_CASE) changes nothing"; exit 1; }; \
	echo "rc-correlation-bad: $(RC_BAD_CASE) planted in $(TILE)_1100/$$file"
	@verdict="$$(sed -n 's/^# Expected: //p' $(RC_BAD_CASE))"; \
	echo "scripts/expect_failure \"$$verdict\" scripts/rc_correlation $(TILE) ..."; \
	RC_SESSION="$(call timing_session,)" RC_SIGNOFF_OUT=$(RC_BAD)/signoff RC_GRADES="$(RC_GRADES)" \
	  scripts/expect_failure "$$verdict" scripts/rc_correlation $(TILE) $(RC_BAD)/out

# Leakage power of each level's final layout at SS, an estimate since the macros' views carry planned figures
.PHONY: leakage
leakage: $(BUILD)/$(TILE)/final.odb $(BUILD)/$(CLUSTER)/final.odb
	@for level in $(TILE) $(CLUSTER); do \
	  $(MAKE) --no-print-directory leakage-$$level || exit 1; \
	done
leakage-%:
	@$(call layout_env,$*,slow) $(call timing_session,scripts/leakage.tcl) 2>&1 | grep -E '^(leakage|FAIL)' | tee /dev/stderr | grep -q '^leakage'
