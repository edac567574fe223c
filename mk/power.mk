# Power breakdown

POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_LEVELS ?= $(TILE) $(CLUSTER)
POWER_OUT := $(BUILD)/power

# Each level's sign-off power by group of cells, from the sign-off runs' own tables
.PHONY: power-breakdown
power-breakdown:
	scripts/power_breakdown $(POWER_SIGNOFF) $(POWER_OUT)/breakdown.rst $(POWER_LEVELS)
