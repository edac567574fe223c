# Base layers of the changed top

BASE_LAYERS_REF ?= $(BUILD)/$(CLUSTER)/final.gds
BASE_LAYERS_NEW ?= $(BUILD)/$(CLUSTER)_eco1/final.gds
BASE_LAYERS_TOP ?= $(CLUSTER)
BASE_LAYERS_NEW_TOP ?= $(BASE_LAYERS_TOP)
BASE_LAYERS_THREADS ?= 4
BASE_LAYERS_BAD := $(BUILD)/checks/base_layers
base_layers_check = scripts/check_base_layers --threads $(BASE_LAYERS_THREADS) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

# The GDS files are read as they stand: a prerequisite here would stream the top again from a newer DEF.
.PHONY: check-base-layers check-base-layers-bad
check-base-layers:
	$(base_layers_check) --new-top $(BASE_LAYERS_NEW_TOP) $(BASE_LAYERS_REF) $(BASE_LAYERS_NEW) $(BASE_LAYERS_TOP)

check-base-layers-bad:
	@mkdir -p $(BASE_LAYERS_BAD)
	python3 tests/cases/base_layers_cell_moved.py --top $(BASE_LAYERS_TOP) $(BASE_LAYERS_REF) $(BASE_LAYERS_BAD)/cell_moved.gds
	scripts/expect_failure "FAIL base_layers" $(base_layers_check) $(BASE_LAYERS_REF) $(BASE_LAYERS_BAD)/cell_moved.gds $(BASE_LAYERS_TOP)
