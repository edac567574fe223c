# Base layers of a changed layout against the released one

BASE_LAYERS_REF ?= $(BUILD)/$(METAL_ECO_LEVEL)/final.gds
BASE_LAYERS_NEW ?= $(if $(METAL_ECO),$(BUILD)/$(METAL_ECO)/final.gds)
BASE_LAYERS_TOP ?= $(METAL_ECO_LEVEL)
BASE_LAYERS_NEW_TOP ?= $(BASE_LAYERS_TOP)
BASE_LAYERS_THREADS ?= 4
BASE_LAYERS_CASE = $(CHECKS)/base_layers
base_layers_check = scripts/check_base_layers --threads $(BASE_LAYERS_THREADS) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

# The GDS files are read as they stand: a prerequisite here would stream a level again from a newer DEF.
.PHONY: check-base-layers check-base-layers-bad
check-base-layers:
	@test -n "$(BASE_LAYERS_NEW)" || { echo "check-base-layers: name the changed GDS with BASE_LAYERS_NEW or the change with METAL_ECO"; exit 1; }
	$(base_layers_check) --new-top $(BASE_LAYERS_NEW_TOP) $(BASE_LAYERS_REF) $(BASE_LAYERS_NEW) $(BASE_LAYERS_TOP)

# A row of kit cells and a copy with one more M2 wire must pass, and the copy with one cell moved by a site must fail
check-base-layers-bad: tests/cases/base_layers_pair.py tests/cases/base_layers_cell_moved.py
	@rm -rf $(BASE_LAYERS_CASE) && mkdir -p $(BASE_LAYERS_CASE)
	python3 tests/cases/base_layers_pair.py $(BASE_LAYERS_CASE)
	$(base_layers_check) $(BASE_LAYERS_CASE)/reference.gds $(BASE_LAYERS_CASE)/changed.gds base_layers_pair
	python3 tests/cases/base_layers_cell_moved.py --top base_layers_pair $(BASE_LAYERS_CASE)/changed.gds $(BASE_LAYERS_CASE)/cell_moved.gds
	scripts/expect_failure "FAIL base_layers" $(base_layers_check) $(BASE_LAYERS_CASE)/reference.gds $(BASE_LAYERS_CASE)/cell_moved.gds base_layers_pair
