# Power breakdown

POWER_SIGNOFF ?= $(SIGNOFF_RUNS)
POWER_LEVELS ?= $(TILE)$(PART_SUFFIX) $(CLUSTER)$(PART_SUFFIX)
POWER_OUT := $(BUILD)/power
POWER_BAD = $(patsubst tests/cases/power_%.sed,power-breakdown-bad-%,$(wildcard tests/cases/power_*.sed))

# Each level's sign-off power by group of cells, from the sign-off runs' own tables
.PHONY: power-breakdown power-breakdown-bad $(POWER_BAD)
power-breakdown:
	scripts/power_breakdown $(POWER_SIGNOFF) $(POWER_OUT)/breakdown.rst $(POWER_LEVELS)

# Each case spoils one file of a copy of the tile's power run and names, on its third line, the verdict it must draw.
power-breakdown-bad: $(POWER_BAD)
$(POWER_BAD): power-breakdown-bad-%: tests/cases/power_%.sed
	@rm -rf $(POWER_OUT)/bad/$* && mkdir -p $(POWER_OUT)/bad/$*/$(TILE)$(PART_SUFFIX)/power
	cp $(POWER_SIGNOFF)/$(TILE)$(PART_SUFFIX)/report.json $(POWER_OUT)/bad/$*/$(TILE)$(PART_SUFFIX)/
	cp $(POWER_SIGNOFF)/$(TILE)$(PART_SUFFIX)/power/instances.tsv $(POWER_SIGNOFF)/$(TILE)$(PART_SUFFIX)/power/clocks.log $(POWER_OUT)/bad/$*/$(TILE)$(PART_SUFFIX)/power/
	@file="$$(sed -n 's/^# File: //p' $<)"; \
	[ -n "$$file" ] || { echo "power-breakdown-bad: $< names no file"; exit 1; }; \
	sed -f $< $(POWER_SIGNOFF)/$(TILE)$(PART_SUFFIX)/$$file > $(POWER_OUT)/bad/$*/$(TILE)$(PART_SUFFIX)/$$file || exit 1; \
	! cmp -s $(POWER_SIGNOFF)/$(TILE)$(PART_SUFFIX)/$$file $(POWER_OUT)/bad/$*/$(TILE)$(PART_SUFFIX)/$$file || { echo "power-breakdown-bad: $< changes nothing"; exit 1; }; \
	echo "power-breakdown-bad: $* planted in $$file"
	@verdict="$$(sed -n 's/^# Expected: //p' $<)"; \
	[ -n "$$verdict" ] || { echo "power-breakdown-bad: $< names no expected verdict"; exit 1; }; \
	echo "scripts/expect_failure \"$$verdict\" scripts/power_breakdown $(POWER_OUT)/bad/$* ..."; \
	scripts/expect_failure "$$verdict" scripts/power_breakdown $(POWER_OUT)/bad/$* $(POWER_OUT)/bad/$*/breakdown.rst $(TILE)$(PART_SUFFIX)
	@test ! -e $(POWER_OUT)/bad/$*/breakdown.rst || { echo "power-breakdown-bad: $* wrote a table"; exit 1; }

# Caps on the cluster's sign-off power_mw, RUN=mW: the specification's power targets of release 1.5, at TT on the
# workload with the four tiles included and the macros at the grade's planned power
POWER_CAPS := $(CLUSTER)=135 $(CLUSTER)_1100=148
POWER_CAP_RUNS := tests/cases/cap_runs
POWER_CAP_BAD = $(patsubst tests/cases/cap_%.sed,check-power-caps-bad-%,$(wildcard tests/cases/cap_*.sed))

.PHONY: check-power-caps check-power-caps-bad check-power-caps-case check-power-caps-bad-no-run \
  check-power-caps-bad-no-report $(POWER_CAP_BAD)
check-power-caps:
	scripts/check_power_caps $(POWER_SIGNOFF) $(POWER_CAPS)

# The case's runs, within their caps, must pass. Each spoiled copy of them must fail: a case spoils the report of the
# run that it names on its second line, and names on its third the verdict that it must draw.
check-power-caps-bad: check-power-caps-case $(POWER_CAP_BAD) check-power-caps-bad-no-run check-power-caps-bad-no-report

check-power-caps-case:
	scripts/check_power_caps $(POWER_CAP_RUNS) $(POWER_CAPS)

$(POWER_CAP_BAD): check-power-caps-bad-%: tests/cases/cap_%.sed
	@rm -rf $(POWER_OUT)/caps/$* && mkdir -p $(POWER_OUT)/caps && cp -r $(POWER_CAP_RUNS) $(POWER_OUT)/caps/$*
	@run="$$(sed -n 's/^# Run: //p' $<)"; \
	[ -f "$(POWER_CAP_RUNS)/$$run/report.json" ] || { echo "check-power-caps-bad: $< names no run of $(POWER_CAP_RUNS)"; exit 1; }; \
	sed -f $< $(POWER_CAP_RUNS)/$$run/report.json > $(POWER_OUT)/caps/$*/$$run/report.json || exit 1; \
	! cmp -s $(POWER_CAP_RUNS)/$$run/report.json $(POWER_OUT)/caps/$*/$$run/report.json || { echo "check-power-caps-bad: $< changes nothing"; exit 1; }; \
	echo "check-power-caps-bad: $* planted in $$run/report.json"
	@verdict="$$(sed -n 's/^# Expected: //p' $<)"; \
	[ -n "$$verdict" ] || { echo "check-power-caps-bad: $< names no expected verdict"; exit 1; }; \
	echo "scripts/expect_failure \"$$verdict\" scripts/check_power_caps $(POWER_OUT)/caps/$* ..."; \
	scripts/expect_failure "$$verdict" scripts/check_power_caps $(POWER_OUT)/caps/$* $(POWER_CAPS)

# Take away the 1.1 GHz run, then only its report
check-power-caps-bad-no-run:
	@rm -rf $(POWER_OUT)/caps/no_run && mkdir -p $(POWER_OUT)/caps && cp -r $(POWER_CAP_RUNS) $(POWER_OUT)/caps/no_run
	rm -r $(POWER_OUT)/caps/no_run/$(CLUSTER)_1100
	scripts/expect_failure "FAIL power_cap $(CLUSTER)_1100: no sign-off run" scripts/check_power_caps $(POWER_OUT)/caps/no_run $(POWER_CAPS)
check-power-caps-bad-no-report:
	@rm -rf $(POWER_OUT)/caps/no_report && mkdir -p $(POWER_OUT)/caps && cp -r $(POWER_CAP_RUNS) $(POWER_OUT)/caps/no_report
	rm $(POWER_OUT)/caps/no_report/$(CLUSTER)_1100/report.json
	scripts/expect_failure "FAIL power_cap $(CLUSTER)_1100: the run .* has no report.json" \
	  scripts/check_power_caps $(POWER_OUT)/caps/no_report $(POWER_CAPS)

# Macro accesses of the north-west tile in the workload run, at the part's rows, for the power prediction
ACCESS_SHARES := $(BUILD)/access_shares
.PHONY: access-shares
access-shares: $(BENCH_RTL) $(BENCH_TB) scripts/access_shares_tb.sv
	@mkdir -p $(ACCESS_SHARES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) --top-module access_shares_tb \
	  +define+$(SRAM_HOOKS_DEFINE) +define+MXE_ROWS=$(PART_ROWS) -Mdir $(ACCESS_SHARES)/obj -o ../access_shares_tb \
	  $(BENCH_RTL) $(BENCH_TB) scripts/access_shares_tb.sv > $(ACCESS_SHARES)/build.log 2>&1 || { tail -20 $(ACCESS_SHARES)/build.log; exit 1; }
	$(ACCESS_SHARES)/access_shares_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(ACCESS_SHARES)/run.log 2>&1
	@grep -q '^BENCH PASS' $(ACCESS_SHARES)/run.log || { echo "access-shares: the workload run did not pass, see $(ACCESS_SHARES)/run.log"; exit 1; }
	@grep '^ACCESS' $(ACCESS_SHARES)/run.log | grep -q cycles || { echo "access-shares: no counts in $(ACCESS_SHARES)/run.log"; exit 1; }
	grep '^ACCESS' $(ACCESS_SHARES)/run.log
