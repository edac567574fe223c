# Sounder-MXE implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := help

# Part: the full part by default, or a derivative of the same RTL, each with its settings and its own build folder
PART ?= full
include parts/$(PART).mk
BUILD := $(PART_BUILD)
RTL_DEFINES := $(if $(filter-out 8,$(PART_ROWS)),MXE_ROWS=$(PART_ROWS))
export MXE_PART := $(PART)

# Sign-off levels of the part at the 1.0 GHz grade, and the folder of every sign-off run
export MXE_LEVEL_SUFFIX := $(PART_SUFFIX)
SIGNOFF_RUNS := build/signoff

THREADS := 8
MXE_FLOW := $(CURDIR)/flow
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Cell libraries, first Vt for flops and clock buffers
VT_TAGS := L R
cell_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_128x64
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
SLOW_LIB_FILES := $(call cell_libs,SS) $(MACRO_LIBS)
FAST_LIB_FILES := $(call cell_libs,FF) $(MACRO_LIBS)
TYPICAL_LIB_FILES := $(call cell_libs,TT) $(MACRO_LIBS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# Cells kept out of synthesis and repair
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *DFF*_R *DHL*_R *DLL*_R

# Tile
TILE := mxe_tile
mxe_tile_RTL := rtl/mxe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
mxe_tile_MODES := func bist
mxe_tile_LEFS := $(MACRO_LEFS)
mxe_tile_LIBS_slow := $(SLOW_LIB_FILES)
mxe_tile_LIBS_fast := $(FAST_LIB_FILES)
mxe_tile_LIBS_typical := $(TYPICAL_LIB_FILES)
mxe_tile_BLACKBOX :=
mxe_tile_KEEP :=
mxe_tile_CLOCKS := core_clk
mxe_tile_SCAN_OUT := scan_out

# Cluster, with the tile as a hardened block
CLUSTER := mxe_cluster
mxe_cluster_RTL := rtl/mxe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/cluster/*.sv)) rtl/tile/mxe_tile.sv
mxe_cluster_MODES := func bist
mxe_cluster_VIEWS ?= $(BUILD)/$(TILE)/abstract
mxe_cluster_LEFS := $(MACRO_LEFS) $(mxe_cluster_VIEWS)/mxe_tile.lef
mxe_cluster_LIBS_slow := $(SLOW_LIB_FILES) $(mxe_cluster_VIEWS)/mxe_tile_slow.lib
mxe_cluster_LIBS_fast := $(FAST_LIB_FILES) $(mxe_cluster_VIEWS)/mxe_tile_fast.lib
mxe_cluster_LIBS_typical := $(TYPICAL_LIB_FILES) $(mxe_cluster_VIEWS)/mxe_tile_typical.lib
mxe_cluster_GDS := $(BUILD)/$(TILE)/final.gds
mxe_cluster_BLACKBOX := mxe_tile
mxe_cluster_KEEP := mxe_reset_sync mxe_stream_out
mxe_cluster_SDC_views := constraints/views/mxe_cluster.sdc
mxe_cluster_CLOCKS := core_clk reg_clk
mxe_cluster_SCAN_OUT := scan_out

# Speed grades. Each level is laid out once and signed off at both grades on the same layouts: the flow closes on
# the constraints of the faster grade, and the timing views, which hold no period, are written from the 1.0 GHz
# grade's (doc/plan.rst, "Speed grades").
GRADES := $(PART_GRADES)
FLOW_GRADE := 1100
grade_tag = $(if $(filter 1000,$(1)),,_$(1))

# Constraints of each mode: those that the flow closes on, and those of each grade
$(foreach level,$(TILE) $(CLUSTER),$(foreach mode,func bist shift,$(eval $(level)_SDC_$(mode) ?= constraints/$(level)$(call grade_tag,$(FLOW_GRADE))_$(mode).sdc)))
$(foreach level,$(TILE) $(CLUSTER),$(eval $(level)_SDC_views ?= constraints/$(level)_views.sdc))
$(TILE)_SDC_budget ?= constraints/$(TILE)$(call grade_tag,$(FLOW_GRADE))_views.sdc
$(foreach grade,$(GRADES),$(foreach level,$(TILE) $(CLUSTER),$(foreach mode,func bist shift,$(eval $(level)_SDC_$(grade)_$(mode) := constraints/$(level)$(call grade_tag,$(grade))_$(mode).sdc))))

export PLATFORM_DIR MXE_FLOW TECH_LEF SC_LEF

# Rebuild a stage when the content of its inputs changes, whatever their dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# A line break inside a foreach of recipe lines
define newline


endef

include tools/tools.mk
-include mk/*.mk

.PHONY: help
help:
	@echo "make synth-tile floorplan-tile place-tile cts-tile route-tile final-tile gds-tile abstract-tile picture-tile check-floorplan"
	@echo "make synth-cluster place-cluster cts-cluster route-cluster final-cluster gds-cluster check-floorplan-cluster picture-cluster"
	@echo "make ci-flow            tile through placement, equivalence and floorplan checks"
	@echo "make check-floorplan-bad   the floorplan check on a spoiled tile, which must fail"

.PHONY: synth-tile floorplan-tile pdn-tile scan-tile place-tile cts-tile route-tile final-tile gds-tile abstract-tile picture-tile equivalence-tile
synth-tile: $(BUILD)/$(TILE)/synth/synth.v
floorplan-tile: $(BUILD)/$(TILE)/floorplan.odb
pdn-tile: $(BUILD)/$(TILE)/pdn.odb
scan-tile: $(BUILD)/$(TILE)/scan.odb
place-tile: $(BUILD)/$(TILE)/place.odb $(mxe_tile_MODES:%=$(BUILD)/$(TILE)/reports/place_%.rpt)
cts-tile: $(BUILD)/$(TILE)/cts.odb
route-tile: $(BUILD)/$(TILE)/route.odb
final-tile: $(BUILD)/$(TILE)/final.odb
gds-tile: $(BUILD)/$(TILE)/final.gds
abstract-tile: $(BUILD)/$(TILE)/abstract/$(TILE).lef $(foreach corner,slow fast typical,$(BUILD)/$(TILE)/abstract/$(TILE)_$(corner).lib)
picture-tile: $(BUILD)/$(TILE)/place.png $(BUILD)/$(TILE)/final.png
equivalence-tile: $(BUILD)/$(TILE)/equivalence/passed

.PHONY: abstract-cluster synth-cluster floorplan-cluster pdn-cluster scan-cluster place-cluster cts-cluster route-cluster eco-cluster final-cluster gds-cluster picture-cluster
synth-cluster: $(BUILD)/$(CLUSTER)/synth/synth.v
floorplan-cluster: $(BUILD)/$(CLUSTER)/floorplan.odb
pdn-cluster: $(BUILD)/$(CLUSTER)/pdn.odb
scan-cluster: $(BUILD)/$(CLUSTER)/scan.odb
place-cluster: $(BUILD)/$(CLUSTER)/place.odb $(mxe_cluster_MODES:%=$(BUILD)/$(CLUSTER)/reports/place_%.rpt)
cts-cluster: $(BUILD)/$(CLUSTER)/cts.odb
route-cluster: $(BUILD)/$(CLUSTER)/route.odb
eco-cluster: $(BUILD)/$(CLUSTER)/eco.odb
final-cluster: $(BUILD)/$(CLUSTER)/final.odb
gds-cluster: $(BUILD)/$(CLUSTER)/final.gds
picture-cluster: $(BUILD)/$(CLUSTER)/place.png $(BUILD)/$(CLUSTER)/final.png
abstract-cluster: $(BUILD)/$(CLUSTER)/abstract/$(CLUSTER).lef $(foreach corner,slow fast typical,$(BUILD)/$(CLUSTER)/abstract/$(CLUSTER)_$(corner).lib)

.PHONY: check-floorplan check-floorplan-cluster check-floorplan-bad
check-floorplan: $(BUILD)/$(TILE)/place.def
	CHECK_SESSION="$(call check_session,$(THREADS))" scripts/check_floorplan $(TILE) $(BUILD)/$(TILE)/place.def

check-floorplan-cluster: $(BUILD)/$(CLUSTER)/place.def
	CHECK_SESSION="$(call check_session,$(THREADS))" CHECK_BLOCK_LEFS=$(BUILD)/$(TILE)/abstract/$(TILE).lef \
	  scripts/check_floorplan $(CLUSTER) $(BUILD)/$(CLUSTER)/place.def

check-floorplan-bad: $(BUILD)/$(TILE)/bad/place.def
	CHECK_SESSION="$(call check_session,$(THREADS))" scripts/check_floorplan $(TILE) $< > $(BUILD)/$(TILE)/bad/check.log || true
	grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/$(TILE)/bad/check.log
	@for check in macros keepouts pins scan; do \
	  grep -q "^FAIL $$check:" $(BUILD)/$(TILE)/bad/check.log || { echo "check_floorplan missed the spoiled $$check"; exit 1; }; \
	done
	@tail -1 $(BUILD)/$(TILE)/bad/check.log | grep -q 'checks failed'
	@echo "check_floorplan failed the spoiled floorplan on macros, keep-outs, pins and scan, as it must"

# Distances of the macro band to the rows and ports on the placed tile, to compare bands
.PHONY: band-figures
band-figures: $(BUILD)/$(TILE)/place.def
	CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" CHECK_DEF=$< $(call check_session,$(THREADS)) scripts/band_figures.tcl | grep '^band:'

$(BUILD)/$(TILE)/bad/place.def: $(BUILD)/$(TILE)/place.def tests/cases/floorplan_bad.tcl
	@mkdir -p $(@D)
	CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" GOOD_DEF=$< BAD_DEF=$@ $(call check_session,$(THREADS)) tests/cases/floorplan_bad.tcl

# Netlists that the placement and final stages write beside their databases
$(foreach level,$(TILE) $(CLUSTER),$(foreach stage,place final,$(eval $(BUILD)/$(level)/$(stage).v: $(BUILD)/$(level)/$(stage).odb ;)))

.PHONY: ci-flow
ci-flow: place-tile equivalence-tile check-floorplan-bad check-floorplan

.PHONY: clean-tile clean-cluster
clean-tile:
	rm -rf $(BUILD)/$(TILE)
clean-cluster:
	rm -rf $(BUILD)/$(CLUSTER)

# GDS of the tile: the drawn cells merged into the final layout. The SRAM macros have no drawn view and stay empty cells.
SC_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/$(TILE)/final.gds: $(BUILD)/$(TILE)/final.def flow/common/stream.py
	@mkdir -p $(BUILD)/$(TILE)/logs
	STREAM_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_DEF=$< STREAM_OUT=$@ \
	  STREAM_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" STREAM_GDS="$(SC_GDS)" STREAM_BLACK_BOXES="fakeram" \
	  python3 flow/common/stream.py 2>&1 | tee $(BUILD)/$(TILE)/logs/stream.log

# GDS of the cluster with the routed tile's GDS merged in; the SRAM macros stay empty cells
$(BUILD)/$(CLUSTER)/final.gds: $(BUILD)/$(CLUSTER)/final.def flow/common/stream.py $(mxe_cluster_GDS)
	@mkdir -p $(BUILD)/$(CLUSTER)/logs
	STREAM_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_DEF=$< STREAM_OUT=$@ \
	  STREAM_LEFS="$(TECH_LEF) $(SC_LEF) $(abspath $(mxe_cluster_LEFS))" STREAM_GDS="$(SC_GDS) $(abspath $(mxe_cluster_GDS))" \
	  STREAM_BLACK_BOXES="fakeram" \
	  python3 flow/common/stream.py 2>&1 | tee $(BUILD)/$(CLUSTER)/logs/stream.log

# Pictures, drawn by OpenROAD from the DEF and cut to 64 colors, the tile at about 760 pixels high and the cluster at
# one pixel a row
$(BUILD)/$(TILE)/%.png: PICTURE_RESOLUTION := 0.16
$(BUILD)/%.png: $(BUILD)/%.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ ADDITIONAL_LEFS="$(MACRO_LEFS) $(wildcard $(BUILD)/$(TILE)/abstract/$(TILE).lef)" \
	  $(if $(PICTURE_RESOLUTION),PICTURE_RESOLUTION=$(PICTURE_RESOLUTION)) \
	  openroad -no_splash -exit flow/common/picture.tcl
	magick $@ -colors 64 PNG8:$@
