# Power breakdown

POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_LEVELS ?= $(TILE) $(CLUSTER)
POWER_OUT := $(BUILD)/power
POWER_BAD = $(patsubst tests/cases/power_%.sed,power-breakdown-bad-%,$(wildcard tests/cases/power_*.sed))

# Each level's sign-off power by group of cells, from the sign-off runs' own tables
.PHONY: power-breakdown power-breakdown-bad $(POWER_BAD)
power-breakdown:
	scripts/power_breakdown $(POWER_SIGNOFF) $(POWER_OUT)/breakdown.rst $(POWER_LEVELS)

# Each case spoils one file of a copy of the tile's power run and names, on its third line, the verdict it must draw.
power-breakdown-bad: $(POWER_BAD)
$(POWER_BAD): power-breakdown-bad-%: tests/cases/power_%.sed
	@rm -rf $(POWER_OUT)/bad/$* && mkdir -p $(POWER_OUT)/bad/$*/$(TILE)/power
	cp $(POWER_SIGNOFF)/$(TILE)/report.json $(POWER_OUT)/bad/$*/$(TILE)/
	cp $(POWER_SIGNOFF)/$(TILE)/power/instances.tsv $(POWER_SIGNOFF)/$(TILE)/power/clocks.log $(POWER_OUT)/bad/$*/$(TILE)/power/
	@file="$$(sed -n 's/^# File: //p' $<)"; \
	[ -n "$$file" ] || { echo "power-breakdown-bad: $< names no file"; exit 1; }; \
	sed -f $< $(POWER_SIGNOFF)/$(TILE)/$$file > $(POWER_OUT)/bad/$*/$(TILE)/$$file || exit 1; \
	! cmp -s $(POWER_SIGNOFF)/$(TILE)/$$file $(POWER_OUT)/bad/$*/$(TILE)/$$file || { echo "power-breakdown-bad: $< changes nothing"; exit 1; }; \
	echo "power-breakdown-bad: $* planted in $$file"
	@verdict="$$(sed -n 's/^# Expected: //p' $<)"; \
	[ -n "$$verdict" ] || { echo "power-breakdown-bad: $< names no expected verdict"; exit 1; }; \
	echo "scripts/expect_failure \"$$verdict\" scripts/power_breakdown $(POWER_OUT)/bad/$* ..."; \
	scripts/expect_failure "$$verdict" scripts/power_breakdown $(POWER_OUT)/bad/$* $(POWER_OUT)/bad/$*/breakdown.rst $(TILE)
	@test ! -e $(POWER_OUT)/bad/$*/breakdown.rst || { echo "power-breakdown-bad: $* wrote a table"; exit 1; }
