# Changed top of release 1.2: stop on error, in metal on the spare cells of release 1.1

ECO1 := mxe_cluster_eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/$(ECO1).patch
ECO1_COPIED := $(sort $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv tb/*.sv tb/cells/*.sv))
ECO1_MODES := func bist shift

.PHONY: sources-eco1 synth-eco1 final-eco1 gds-eco1 picture-eco1 timing-eco1 bench-eco1 signoff-eco1

# Patched sources: a copy of the RTL, model and bench of release 1.1 with the patch applied
sources-eco1: $(ECO1_SRC)/applied
$(ECO1_DIR)/stamps/sources.sha: $(ECO1_PATCH) $(ECO1_COPIED) FORCE
	$(call stamp,)
$(ECO1_SRC)/applied: $(ECO1_DIR)/stamps/sources.sha
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	touch $@
$(addprefix $(ECO1_SRC)/,$(ECO1_COPIED)): $(ECO1_SRC)/applied ;

# Synthesis of the patched RTL, the reference of the changed top's equivalence
$(ECO1)_TOP := $(CLUSTER)
$(ECO1)_RTL := $(addprefix $(ECO1_SRC)/,$(mxe_cluster_RTL))
$(ECO1)_LIBS_slow := $(mxe_cluster_LIBS_slow)
$(ECO1)_LIBS_fast := $(mxe_cluster_LIBS_fast)
$(ECO1)_BLACKBOX := $(mxe_cluster_BLACKBOX)
$(ECO1)_KEEP := $(mxe_cluster_KEEP)
$(foreach mode,func bist shift,$(eval $(ECO1)_SDC_$(mode) := $(mxe_cluster_SDC_$(mode))))
$(eval $(call synth_rules,$(ECO1)))
synth-eco1: $(ECO1_DIR)/synth/synth.v

# The change on the final database of release 1.1: map it onto spare cells and route the changed nets with every other
# wire held, splice them into the layout of release 1.1, then write the final database and netlist
ECO1_INPUTS := $(BUILD)/$(CLUSTER)/final.odb $(BUILD)/$(CLUSTER)/final.def flow/mxe_cluster_eco1/eco.tcl \
  flow/mxe_cluster_eco1/final.tcl flow/mxe_cluster_eco1/splice_nets.py flow/mxe_cluster/setup.tcl $(wildcard flow/common/*.tcl) \
  tools/route_check.tcl $(wildcard constraints/$(CLUSTER)_*.sdc) \
  $(filter $(BUILD)/%,$(mxe_cluster_LEFS) $(mxe_cluster_LIBS_slow) $(mxe_cluster_LIBS_fast))
ECO1_ENV = $(call layout_env,$(CLUSTER),slow) RESULTS_DIR=$(ECO1_DIR) REPORTS_DIR=$(ECO1_DIR)/reports \
  FAST_LIB_FILES="$(mxe_cluster_LIBS_fast)"

final-eco1: $(ECO1_DIR)/final.odb
$(ECO1_DIR)/stamps/final.sha: $(ECO1_INPUTS) FORCE
	$(call stamp,$(THREADS) $(mxe_cluster_LEFS) $(mxe_cluster_LIBS_slow) $(mxe_cluster_LIBS_fast))
$(ECO1_DIR)/final.odb: $(ECO1_DIR)/stamps/final.sha
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	@echo "layout: $(ECO1) change on the spare cells"
	@$(ECO1_ENV) ECO_BASE=$(BUILD)/$(CLUSTER)/final.odb \
	  $(call layout_session,flow/mxe_cluster_eco1/eco.tcl) 2>&1 | tee $(ECO1_DIR)/logs/eco1.log
	$(call log_gate,$(ECO1_DIR)/logs/eco1.log)
	python3 flow/mxe_cluster_eco1/splice_nets.py $(BUILD)/$(CLUSTER)/final.def $(ECO1_DIR)/eco1_routed.def $(ECO1_DIR)/eco1_nets.txt \
	  $(ECO1_DIR)/eco1_spliced.def
	@echo "layout: $(ECO1) final"
	@$(ECO1_ENV) ECO_SPLICED_DEF=$(ECO1_DIR)/eco1_spliced.def \
	  $(call layout_session,flow/mxe_cluster_eco1/final.tcl) 2>&1 | tee $(ECO1_DIR)/logs/final.log
	$(call log_gate,$(ECO1_DIR)/logs/final.log)
$(ECO1_DIR)/final.def $(ECO1_DIR)/final.v $(ECO1_DIR)/final.spef: $(ECO1_DIR)/final.odb ;

# Extracted timing of each mode at SS and FF, a session a mode
timing-eco1: $(ECO1_MODES:%=$(ECO1_DIR)/reports/final_%_timing.rpt)
$(ECO1_DIR)/reports/final_%_timing.rpt: $(ECO1_DIR)/final.odb flow/mxe_cluster_eco1/timing.tcl constraints/$(CLUSTER)_%.sdc
	@echo "timing: $(ECO1) final $*"
	@$(ECO1_ENV) STAGE=final MODE=$* SDC_FILE=constraints/$(CLUSTER)_$*.sdc \
	  $(call layout_session,flow/mxe_cluster_eco1/timing.tcl) 2>&1 | tee $(ECO1_DIR)/logs/final_$*_timing.log
	$(call log_gate,$(ECO1_DIR)/logs/final_$*_timing.log)

# GDS with the routed tile's GDS merged in, and the picture
gds-eco1: $(ECO1_DIR)/final.gds
$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def flow/common/stream.py $(mxe_cluster_GDS)
	STREAM_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_DEF=$< STREAM_OUT=$@ \
	  STREAM_LEFS="$(TECH_LEF) $(SC_LEF) $(abspath $(mxe_cluster_LEFS))" STREAM_GDS="$(SC_GDS) $(abspath $(mxe_cluster_GDS))" \
	  STREAM_BLACK_BOXES="fakeram" \
	  python3 flow/common/stream.py 2>&1 | tee $(ECO1_DIR)/logs/stream.log
picture-eco1: $(ECO1_DIR)/final.png $(ECO1_DIR)/change.png

# The change alone: the changed nets' wires over the cells of the area that they span
$(ECO1_DIR)/change.png: $(ECO1_DIR)/final.def flow/mxe_cluster_eco1/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_NETS=$(ECO1_DIR)/eco1_nets.txt \
	  ADDITIONAL_LEFS="$(MACRO_LEFS) $(BUILD)/$(TILE)/abstract/$(TILE).lef" \
	  openroad -no_splash -exit flow/mxe_cluster_eco1/picture.tcl
	magick $@ -colors 64 PNG8:$@

# The bench on the patched sources: every run of release 1.1 as it was, then the register run followed by the stop on
# error cases, which is the sign-off's twelfth run of the changed top
ECO1_BENCH_RUNS := $(BENCH_RUNS) +test=regs+stop_on_error
ECO1_BENCH_RTL = $(addprefix $(ECO1_SRC)/,$(filter-out sram/%,$(BENCH_RTL))) $(filter sram/%,$(BENCH_RTL))
ECO1_BENCH_TB = $(addprefix $(ECO1_SRC)/,$(BENCH_TB))
bench-eco1: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH=$(ECO1_DIR)/bench BENCH_RUNS="$(ECO1_BENCH_RUNS)" \
	  BENCH_RTL="$(ECO1_BENCH_RTL)" BENCH_TB="$(ECO1_BENCH_TB)"

# Faults planted in the patched register file, one copy each: the stop on error run must fail on every one
ECO1_MUTANTS := $(sort $(wildcard tests/cases/stop_mutants/*.patch))
ECO1_MUTANT_RUN := +test=regs +stop_on_error
.PHONY: bench-eco1-mutants
bench-eco1-mutants: $(ECO1_SRC)/applied
	@rm -rf $(ECO1_DIR)/mutants && mkdir -p $(ECO1_DIR)/mutants
	@for patch in $(ECO1_MUTANTS); do \
	  name=$$(basename $$patch .patch); copy=$(ECO1_DIR)/mutants/$$name; \
	  mkdir -p $$copy && cp -r $(ECO1_SRC)/rtl $$copy/ && patch -s -d $$copy -p1 < $$patch || exit 1; \
	  echo "bench-eco1-mutants: building $$name ($$(head -1 $$patch))"; \
	  ( $(VERILATOR_BENCH) +define+MXE_ROWS=8 -Mdir $$copy/obj -o ../mxe_cluster_tb \
	      $(patsubst $(ECO1_SRC)/%,$$copy/%,$(filter $(ECO1_SRC)/rtl/%,$(ECO1_BENCH_RTL))) $(filter-out $(ECO1_SRC)/rtl/%,$(ECO1_BENCH_RTL)) \
	      $(ECO1_BENCH_TB) > $$copy/build.log 2>&1 && \
	    $$copy/mxe_cluster_tb $(ECO1_MUTANT_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$copy/run.log 2>&1; \
	    rm -rf $$copy/obj ) & \
	  while [ $$(jobs -rp | wc -l) -ge 3 ]; do wait -n; done; \
	done; wait
	@survivors=0; for patch in $(ECO1_MUTANTS); do \
	  name=$$(basename $$patch .patch); log=$(ECO1_DIR)/mutants/$$name/run.log; \
	  if [ ! -s $$log ]; then echo "FAIL bench-eco1-mutants: $$name did not build or run, see $(ECO1_DIR)/mutants/$$name"; survivors=$$((survivors + 1)); \
	  elif [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "FAIL bench-eco1-mutants: $$name survives: $$(head -1 $$patch)"; survivors=$$((survivors + 1)); \
	  else echo "caught $$name: $$(grep -m1 -E '^ERROR|BENCH FAIL' $$log)"; fi; \
	done; \
	if [ $$survivors -ne 0 ]; then echo "FAIL bench-eco1-mutants: $$survivors of $(words $(ECO1_MUTANTS)) mutants survive"; exit 1; fi; \
	echo "PASS bench-eco1-mutants: $(ECO1_MUTANT_RUN) catches all $(words $(ECO1_MUTANTS)) mutants of the change"

# Sign-off of the changed top, after the tile and the top of release 1.1
signoff-eco1: signoff-cluster sources-eco1 synth-eco1 final-eco1 gds-eco1 picture-eco1 timing-eco1
	signoff run signoff/$(ECO1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Project checks of the changed top, on the netlists and parasitics of its sign-off run
ECO1_CHECKS := $(CHECKS)/$(ECO1)
ECO1_STOP_REGISTER = $(shell sed -n 's/^part stop: group \(spare_[0-9]*_[0-9]*\) .*/\1_0.QN/p' $(ECO1_DIR)/reports/eco1_change.rpt)
.PHONY: checks-eco1 check-reset-unknowns-eco1 check-reset-unknowns-eco1-bad scan-shift-eco1 flat-timing-eco1 port-budgets-eco1

checks-eco1: check-reset-unknowns-eco1 check-reset-unknowns-eco1-bad scan-shift-eco1 flat-timing-eco1 port-budgets-eco1 \
  check-base-layers check-base-layers-bad check-views-eco1

# Four-state reset of the changed top's netlist, with the new register judged too, and with its reset cut, which must fail
check-reset-unknowns-eco1: $(ECO1_DIR)/final.v $(BUILD)/$(TILE)/final.v
	@test -n "$(ECO1_STOP_REGISTER)" || { echo "FAIL reset_unknowns: no stop register in $(ECO1_DIR)/reports/eco1_change.rpt"; exit 1; }
	scripts/reset_unknowns_netlist $(ECO1_CHECKS)/reset_unknowns $< $(BUILD)/$(TILE)/final.v $(ECO1_STOP_REGISTER) -- \
	  $(call four_state_sim,$(ECO1_CHECKS)/reset_unknowns/files.f,reset_unknowns_tb,-nospecify -f $(ECO1_CHECKS)/reset_unknowns/defines.f)
check-reset-unknowns-eco1-bad: $(ECO1_DIR)/final.v $(BUILD)/$(TILE)/final.v tests/cases/reset_unknowns_stop_unreset
	@mkdir -p $(ECO1_CHECKS)/reset_unknowns_bad
	tests/cases/reset_unknowns_stop_unreset $< $(ECO1_CHECKS)/reset_unknowns_bad/final.v $(ECO1_DIR)/reports/eco1_change.rpt
	scripts/expect_failure "judged register is x" scripts/reset_unknowns_netlist $(ECO1_CHECKS)/reset_unknowns_bad \
	  $(ECO1_CHECKS)/reset_unknowns_bad/final.v $(BUILD)/$(TILE)/final.v $(ECO1_STOP_REGISTER) -- \
	  $(call four_state_sim,$(ECO1_CHECKS)/reset_unknowns_bad/files.f,reset_unknowns_tb,-nospecify -f $(ECO1_CHECKS)/reset_unknowns_bad/defines.f)

# Scan shift through every chain of the changed top
scan-shift-eco1: $(ECO1_DIR)/final.v $(BUILD)/$(TILE)/final.v
	scripts/scan_shift $(CLUSTER) $(SCAN)/$(ECO1) $< $(BUILD)/$(TILE)/final.v -- $(call scan_command,$(SCAN)/$(ECO1))

# Flat timing and the tile's port budgets with the changed top
flat-timing-eco1:
	$(MAKE) --no-print-directory flat-timing FLAT_CLUSTER_RUN=$(ECO1) FLAT_OUT=$(ECO1_CHECKS)/flat_timing
port-budgets-eco1:
	@mkdir -p $(ECO1_CHECKS)
	$(MAKE) --no-print-directory port-budgets PORT_BUDGETS_CLUSTER=$(ECO1) PORT_BUDGETS=$(ECO1_CHECKS)/port_budgets \
	  PORT_BUDGETS_DOC=$(ECO1_CHECKS)/port_budgets.rst

# Hand-off views of release 1.2: the tile's of release 1.1 and the changed top's, under the top's module name
ECO1_HANDOFF := $(BUILD)/handoff_eco1
ECO1_VIEWS := $(ECO1_HANDOFF)/$(CLUSTER)
ECO1_VIEW_FILES := $(addprefix $(ECO1_VIEWS)/$(CLUSTER),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)) \
  $(patsubst $(HANDOFF)/%,$(ECO1_HANDOFF)/%,$(call handoff_views,$(TILE)))
.PHONY: handoff-eco1 check-views-eco1

handoff-eco1: $(ECO1_HANDOFF)/manifest.txt
	@echo "handoff: views of release 1.2 in $(ECO1_HANDOFF)"
$(ECO1_HANDOFF)/manifest.txt: $(ECO1_VIEW_FILES)
	cd $(ECO1_HANDOFF) && sha256sum $(patsubst $(ECO1_HANDOFF)/%,%,$^) > $(@F)
	cd $(ECO1_HANDOFF) && ls -l $(patsubst $(ECO1_HANDOFF)/%,%,$^)

$(ECO1_HANDOFF)/$(TILE)/%: $(HANDOFF)/$(TILE)/%
	@mkdir -p $(@D)
	cp $< $@
$(ECO1_VIEWS)/$(CLUSTER).gds: $(ECO1_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO1_VIEWS)/$(CLUSTER).v: $(ECO1_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(ECO1_VIEWS)/$(CLUSTER).lef: $(ECO1_DIR)/abstract/$(CLUSTER).lef
	@mkdir -p $(@D)
	cp $< $@
$(ECO1_VIEWS)/$(CLUSTER)_%.lib: $(ECO1_DIR)/abstract/$(CLUSTER)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Extraction and mode SDCs as for the other hand-off views
$(ECO1_HANDOFF)/logs:
	mkdir -p $@
$(ECO1_VIEWS)/$(CLUSTER).spef: $(ECO1_DIR)/final.def $(filter $(BUILD)/%,$(mxe_cluster_LEFS)) mk/handoff.mk | $(ECO1_HANDOFF)/logs
	@mkdir -p $(@D)
	$(file >$(ECO1_HANDOFF)/logs/$(@F).tcl,$(value handoff_extraction_tcl))
	HANDOFF_LEFS="$(TECH_LEF) $(SC_LEF) $(mxe_cluster_LEFS)" HANDOFF_DEF=$< HANDOFF_OUT=$@ \
	  $(HANDOFF_RUN) $(ECO1_HANDOFF)/logs/$(@F).tcl > $(ECO1_HANDOFF)/logs/$(@F).log 2>&1 || { tail -20 $(ECO1_HANDOFF)/logs/$(@F).log; exit 1; }
	grep -E 'RCX-0045|extraction:' $(ECO1_HANDOFF)/logs/$(@F).log
$(ECO1_VIEWS)/$(CLUSTER)_%.sdc: $(ECO1_VIEWS)/$(CLUSTER).spef $(ECO1_VIEWS)/$(CLUSTER).v constraints/$(CLUSTER)_%.sdc \
  $(wildcard constraints/$(CLUSTER)_*.sdc) $(filter $(BUILD)/%,$(mxe_cluster_LEFS) $(mxe_cluster_LIBS_slow)) mk/handoff.mk tools/tools.mk \
  | $(ECO1_HANDOFF)/logs
	$(file >$(ECO1_HANDOFF)/logs/$(@F).tcl,$(value handoff_constraints_tcl))
	HANDOFF_LEFS="$(TECH_LEF) $(SC_LEF) $(mxe_cluster_LEFS)" HANDOFF_LIBS="$(mxe_cluster_LIBS_slow)" \
	  HANDOFF_NETLIST=$(ECO1_VIEWS)/$(CLUSTER).v HANDOFF_TOP=$(CLUSTER) HANDOFF_SPEF=$< HANDOFF_SDC=constraints/$(CLUSTER)_$*.sdc \
	  HANDOFF_OUT=$@ $(call handoff_sdc_session,$(HANDOFF_THREADS)) $(ECO1_HANDOFF)/logs/$(@F).tcl > $(ECO1_HANDOFF)/logs/$(@F).log 2>&1 || { tail -20 $(ECO1_HANDOFF)/logs/$(@F).log; exit 1; }
	$(call log_gate,$(ECO1_HANDOFF)/logs/$(@F).log)

# Abstract and timing views of the changed top, one corner a session, on the hand-off SPEF
$(ECO1_DIR)/abstract/$(CLUSTER)_%.lib: $(ECO1_DIR)/final.odb $(ECO1_VIEWS)/$(CLUSTER).spef $(mxe_cluster_SDC_views) \
  flow/mxe_cluster/abstract.tcl flow/common/procs.tcl
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/abstract
	@echo "views: $(ECO1) $*"
	@$(call layout_env,$(CLUSTER),$*) RESULTS_DIR=$(ECO1_DIR) REPORTS_DIR=$(ECO1_DIR)/reports CORNER=$* \
	  SDC_FILE=$(mxe_cluster_SDC_views) VIEWS_SPEF=$(ECO1_VIEWS)/$(CLUSTER).spef \
	  $(call layout_session,flow/mxe_cluster/abstract.tcl) 2>&1 | tee $(ECO1_DIR)/logs/abstract_$*.log
	$(call log_gate,$(ECO1_DIR)/logs/abstract_$*.log)
$(ECO1_DIR)/abstract/$(CLUSTER).lef: $(ECO1_DIR)/abstract/$(CLUSTER)_slow.lib ;

# The views checks on the views of release 1.2
check-views-eco1: handoff-eco1
	@$(call views_env,$(ECO1_CHECKS)/views) VIEWS_HANDOFF=$(ECO1_HANDOFF) VIEWS_CLUSTER_DEF=$(ECO1_DIR)/final.def \
	  scripts/check_views all
