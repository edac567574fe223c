# Metal-only change of a released level on its spare cells

# The change: its design name, the level that it changes, the base database (.odb and .def of one stem), the change's
# own layout script and its RTL and bench patch in eco/, such as
#   make metal-eco METAL_ECO=mxe_cluster_eco2 METAL_ECO_SCRIPT=flow/mxe_cluster_eco2/change.tcl \
#     METAL_ECO_PATCH=eco/mxe_cluster_eco2.patch
METAL_ECO ?=
METAL_ECO_LEVEL ?= $(CLUSTER)
METAL_ECO_BASE ?= $(BUILD)/$(METAL_ECO_LEVEL)/final
METAL_ECO_SCRIPT ?=
METAL_ECO_PATCH ?=
METAL_ECO_MODES ?= func bist shift

# The splice on a small DEF pair: the changed nets must replace the base's own and every other net keep its wire, and
# a routed DEF with a cell moved must be refused
SPLICE_CASE = $(CHECKS)/splice_nets
.PHONY: check-splice-nets-bad
check-splice-nets-bad: flow/metal_eco/splice_nets.py tests/cases/splice_base.def tests/cases/splice_routed.def \
  tests/cases/splice_nets.txt tests/cases/splice_expected.def tests/cases/splice_component_moved.sed
	@rm -rf $(SPLICE_CASE) && mkdir -p $(SPLICE_CASE)
	python3 flow/metal_eco/splice_nets.py tests/cases/splice_base.def tests/cases/splice_routed.def tests/cases/splice_nets.txt \
	  $(SPLICE_CASE)/spliced.def
	cmp tests/cases/splice_expected.def $(SPLICE_CASE)/spliced.def
	sed -f tests/cases/splice_component_moved.sed tests/cases/splice_routed.def > $(SPLICE_CASE)/component_moved.def
	@! cmp -s tests/cases/splice_routed.def $(SPLICE_CASE)/component_moved.def || { echo "check-splice-nets-bad: the case moves no cell"; exit 1; }
	scripts/expect_failure "components differ" python3 flow/metal_eco/splice_nets.py tests/cases/splice_base.def \
	  $(SPLICE_CASE)/component_moved.def tests/cases/splice_nets.txt $(SPLICE_CASE)/refused.def

METAL_ECO_TARGETS := metal-eco metal-eco-sources metal-eco-synth metal-eco-timing metal-eco-gds metal-eco-picture metal-eco-bench
.PHONY: $(METAL_ECO_TARGETS)

ifeq ($(METAL_ECO),)
$(METAL_ECO_TARGETS):
	@echo "$@: name the change with METAL_ECO, its layout script with METAL_ECO_SCRIPT and its patch with METAL_ECO_PATCH"
	@exit 1
else

METAL_ECO_DIR := $(BUILD)/$(METAL_ECO)
METAL_ECO_SRC := $(METAL_ECO_DIR)/src
METAL_ECO_COPIED := $(sort $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv tb/*.sv tb/cells/*.sv))

# Changed sources: a copy of the RTL, model and bench with the patch applied, if the change has one
metal-eco-sources: $(METAL_ECO_SRC)/applied
$(METAL_ECO_DIR)/stamps/sources.sha: $(METAL_ECO_PATCH) $(METAL_ECO_COPIED) FORCE
	$(call stamp,$(METAL_ECO_PATCH))
$(METAL_ECO_SRC)/applied: $(METAL_ECO_DIR)/stamps/sources.sha
	rm -rf $(METAL_ECO_SRC) && mkdir -p $(METAL_ECO_SRC)
	cp --parents $(METAL_ECO_COPIED) $(METAL_ECO_SRC)/
	$(if $(METAL_ECO_PATCH),patch -d $(METAL_ECO_SRC) -p1 --no-backup-if-mismatch < $(METAL_ECO_PATCH))
	touch $@
$(addprefix $(METAL_ECO_SRC)/,$(METAL_ECO_COPIED)): $(METAL_ECO_SRC)/applied ;

# Synthesis of the changed sources, the reference of the changed level's equivalence
$(METAL_ECO)_TOP := $(METAL_ECO_LEVEL)
$(METAL_ECO)_RTL := $(addprefix $(METAL_ECO_SRC)/,$($(METAL_ECO_LEVEL)_RTL))
$(METAL_ECO)_LIBS_slow := $($(METAL_ECO_LEVEL)_LIBS_slow)
$(METAL_ECO)_LIBS_fast := $($(METAL_ECO_LEVEL)_LIBS_fast)
$(METAL_ECO)_BLACKBOX := $($(METAL_ECO_LEVEL)_BLACKBOX)
$(METAL_ECO)_KEEP := $($(METAL_ECO_LEVEL)_KEEP)
$(foreach mode,func bist shift,$(eval $(METAL_ECO)_SDC_$(mode) := $($(METAL_ECO_LEVEL)_SDC_$(mode))))
$(eval $(call synth_rules,$(METAL_ECO)))
metal-eco-synth: $(METAL_ECO_DIR)/synth/synth.v

# The change on the base database: the change's script connects the spare cells and routes the changed nets with
# every other wire held, writes change_routed.def and changed_nets.txt, and starts the record change.rpt. The splice
# puts those nets into the base DEF, and the final session checks and writes the changed level.
METAL_ECO_INPUTS := $(METAL_ECO_BASE).odb $(METAL_ECO_BASE).def $(METAL_ECO_SCRIPT) flow/metal_eco/final.tcl \
  flow/metal_eco/splice_nets.py flow/$(METAL_ECO_LEVEL)/setup.tcl $(wildcard flow/common/*.tcl) tools/route_check.tcl \
  $(wildcard constraints/$(METAL_ECO_LEVEL)_*.sdc) \
  $(filter $(BUILD)/%,$($(METAL_ECO_LEVEL)_LEFS) $($(METAL_ECO_LEVEL)_LIBS_slow) $($(METAL_ECO_LEVEL)_LIBS_fast))
METAL_ECO_ENV = $(call layout_env,$(METAL_ECO_LEVEL),slow) RESULTS_DIR=$(METAL_ECO_DIR) REPORTS_DIR=$(METAL_ECO_DIR)/reports \
  FAST_LIB_FILES="$($(METAL_ECO_LEVEL)_LIBS_fast)"

metal-eco: $(METAL_ECO_DIR)/final.odb
$(METAL_ECO_DIR)/stamps/final.sha: $(METAL_ECO_INPUTS) FORCE
	$(call stamp,$(THREADS) $(METAL_ECO_BASE) $(METAL_ECO_SCRIPT) $($(METAL_ECO_LEVEL)_LEFS) $($(METAL_ECO_LEVEL)_LIBS_slow) $($(METAL_ECO_LEVEL)_LIBS_fast))
$(METAL_ECO_DIR)/final.odb: $(METAL_ECO_DIR)/stamps/final.sha
	@test -n "$(METAL_ECO_SCRIPT)" || { echo "metal-eco: name the change's layout script with METAL_ECO_SCRIPT"; exit 1; }
	@mkdir -p $(METAL_ECO_DIR)/logs $(METAL_ECO_DIR)/reports
	@rm -f $(METAL_ECO_DIR)/change_routed.def $(METAL_ECO_DIR)/changed_nets.txt $(METAL_ECO_DIR)/reports/change.rpt
	@echo "layout: $(METAL_ECO) change on the spare cells of $(METAL_ECO_BASE).odb"
	@$(METAL_ECO_ENV) ECO_BASE=$(METAL_ECO_BASE).odb \
	  $(call layout_session,$(METAL_ECO_SCRIPT)) 2>&1 | tee $(METAL_ECO_DIR)/logs/change.log
	$(call log_gate,$(METAL_ECO_DIR)/logs/change.log)
	python3 flow/metal_eco/splice_nets.py $(METAL_ECO_BASE).def $(METAL_ECO_DIR)/change_routed.def \
	  $(METAL_ECO_DIR)/changed_nets.txt $(METAL_ECO_DIR)/change_spliced.def
	@echo "layout: $(METAL_ECO) final"
	@$(METAL_ECO_ENV) ECO_SPLICED_DEF=$(METAL_ECO_DIR)/change_spliced.def \
	  $(call layout_session,flow/metal_eco/final.tcl) 2>&1 | tee $(METAL_ECO_DIR)/logs/final.log
	$(call log_gate,$(METAL_ECO_DIR)/logs/final.log)
$(METAL_ECO_DIR)/final.def $(METAL_ECO_DIR)/final.v $(METAL_ECO_DIR)/final.spef: $(METAL_ECO_DIR)/final.odb ;

# Extracted timing of each mode at SS and FF, a session a mode
metal-eco-timing: $(METAL_ECO_MODES:%=$(METAL_ECO_DIR)/reports/final_%_timing.rpt)
$(METAL_ECO_DIR)/reports/final_%_timing.rpt: $(METAL_ECO_DIR)/final.odb flow/metal_eco/timing.tcl constraints/$(METAL_ECO_LEVEL)_%.sdc
	@echo "timing: $(METAL_ECO) final $*"
	@$(METAL_ECO_ENV) STAGE=final MODE=$* SDC_FILE=constraints/$(METAL_ECO_LEVEL)_$*.sdc \
	  $(call layout_session,flow/metal_eco/timing.tcl) 2>&1 | tee $(METAL_ECO_DIR)/logs/final_$*_timing.log
	$(call log_gate,$(METAL_ECO_DIR)/logs/final_$*_timing.log)

# GDS with the GDS of any hardened block merged in, as for the level itself
metal-eco-gds: $(METAL_ECO_DIR)/final.gds
$(METAL_ECO_DIR)/final.gds: $(METAL_ECO_DIR)/final.def flow/common/stream.py $($(METAL_ECO_LEVEL)_GDS)
	STREAM_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_DEF=$< STREAM_OUT=$@ \
	  STREAM_LEFS="$(TECH_LEF) $(SC_LEF) $(abspath $($(METAL_ECO_LEVEL)_LEFS))" \
	  STREAM_GDS="$(SC_GDS) $(abspath $($(METAL_ECO_LEVEL)_GDS))" STREAM_BLACK_BOXES="fakeram" \
	  python3 flow/common/stream.py 2>&1 | tee $(METAL_ECO_DIR)/logs/stream.log

# Pictures: the changed level, and the changed nets' wires alone over the cells of the area that they span
metal-eco-picture: $(METAL_ECO_DIR)/final.png $(METAL_ECO_DIR)/change.png
$(METAL_ECO_DIR)/change.png: $(METAL_ECO_DIR)/final.def flow/metal_eco/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_NETS=$(METAL_ECO_DIR)/changed_nets.txt \
	  ADDITIONAL_LEFS="$($(METAL_ECO_LEVEL)_LEFS)" openroad -no_splash -exit flow/metal_eco/picture.tcl
	magick $@ -colors 64 PNG8:$@

# The bench on the changed sources, every run of the level's bench; METAL_ECO_BENCH_RUNS adds the change's own
METAL_ECO_BENCH_RUNS ?=
metal-eco-bench: $(METAL_ECO_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH=$(METAL_ECO_DIR)/bench BENCH_RUNS="$(BENCH_RUNS) $(METAL_ECO_BENCH_RUNS)" \
	  BENCH_RTL="$(addprefix $(METAL_ECO_SRC)/,$(filter-out sram/%,$(BENCH_RTL))) $(filter sram/%,$(BENCH_RTL))" \
	  BENCH_TB="$(addprefix $(METAL_ECO_SRC)/,$(BENCH_TB))"

endif
