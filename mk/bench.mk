# Testbench runs

BENCH := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.0
BENCH_FAULT := g_bank[0]

# The part's core edge inside the result writes of the first GEMM of test=reset_core, and the banks it writes
BENCH_RESET_EDGE := $(PART_RESET_EDGE)
BENCH_RESET_BUSY := g_bank[0].u_bank_r

# The macro models' test hooks reach the enclosing tile's core clock, so every bench that holds a tile builds them
SRAM_HOOKS_DEFINE := MXE_SRAM_HOOKS

BENCH_RTL = rtl/mxe_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
  $(sort $(wildcard rtl/cluster/*.sv)) $(sort $(wildcard sram/*.sv))
BENCH_TB = model/mxe_model_pkg.sv tb/mxe_tb_pkg.sv $(sort $(wildcard tb/cells/*.sv)) tb/mxe_stream_checker.sv \
  tb/mxe_cluster_tb.sv

# One line a run, its plusargs
BENCH_RUNS := \
  +test=workload \
  +test=tensor_real \
  +test=tensor_complex \
  +test=loadstore \
  +test=modes \
  +test=short_k \
  +test=wrap \
  +test=reset_core+reset_at=$(BENCH_RESET_EDGE)+reset_busy=$(BENCH_RESET_BUSY) \
  +test=reset_reg \
  +test=bist \
  +test=bist_fault+sram_fault=$(BENCH_FAULT)+sram_march \
  +test=regs+stop_on_error

# Faults planted in the stop on error of the register file, and the run that must fail on each
STOP_MUTANTS := $(sort $(wildcard tests/cases/stop_mutants/*.patch))
STOP_MUTANTS_RUN := +test=regs +stop_on_error
STOP_MUTANTS_BUILDS ?= 2
STOP_MUTANTS_TIMEOUT ?= 600

ROWS_SWEEP := 6 7 8
ROWS_SWEEP_RUNS := workload short_k wrap loadstore

VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
  --top-module mxe_cluster_tb +define+$(SRAM_HOOKS_DEFINE)

.PHONY: bench bench-build bench-stop-mutants rows-sweep

# Build the bench once for each ROWS
$(BENCH)/rows_%/mxe_cluster_tb: $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) +define+MXE_ROWS=$* -Mdir $(@D)/obj -o ../mxe_cluster_tb $(BENCH_RTL) $(BENCH_TB) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

bench-build: $(BENCH)/rows_$(PART_ROWS)/mxe_cluster_tb

# Run every run at the part's rows, print each verdict and the total time; a run passes on a last line of BENCH PASS.
# A simulator that compiles and runs in one command stands in when the tool layer sets BENCH_SIMULATE, whose options
# must then define SRAM_HOOKS_DEFINE and the part's RTL_DEFINES.
bench: $(if $(BENCH_SIMULATE),,$(BENCH)/rows_$(PART_ROWS)/mxe_cluster_tb)
	@mkdir -p $(BENCH)/logs
	@set -f; failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); \
	  name=$$(echo $$run | sed 's/^+//; s/+/,/g'); \
	  log=$(BENCH)/logs/$$(echo $$name | tr -c 'A-Za-z0-9_,=\n' '_').log; \
	  run_start=$$(date +%s.%N); \
	  if [ -n "$(BENCH_SIMULATE)" ]; then \
	    $(BENCH_SIMULATE) $(BENCH_RTL) $(BENCH_TB) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  else \
	    $(BENCH)/rows_$(PART_ROWS)/mxe_cluster_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  fi; \
	  seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-52s %s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'bench: %d runs failed, %.1f s in all\n' $$failed $$(echo "$$(date +%s.%N) - $$start" | bc); \
	[ $$failed -eq 0 ]

# Build the bench once for each planted fault, on a copy of rtl/ with the fault's patch applied, a few builds side by
# side, and run the stop on error run on each. The run must first pass on the unchanged RTL, or every fault would
# count as caught. A fault counts as caught only on the bench's own BENCH FAIL; a run that ends without a verdict fails.
# The faults change only register file logic that holds no ROWS, so they build at eight rows for either part.
bench-stop-mutants: $(BENCH)/rows_8/mxe_cluster_tb
	@rm -rf $(BENCH)/stop_mutants && mkdir -p $(BENCH)/stop_mutants
	@echo "bench-stop-mutants: $(STOP_MUTANTS_RUN) on the unchanged RTL"
	@timeout $(STOP_MUTANTS_TIMEOUT) $(BENCH)/rows_8/mxe_cluster_tb $(STOP_MUTANTS_RUN) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH)/stop_mutants/unchanged.log 2>&1; \
	if [ "$$(grep -v '^- ' $(BENCH)/stop_mutants/unchanged.log | tail -1)" != "BENCH PASS" ]; then \
	  echo "FAIL bench-stop-mutants: the run fails on the unchanged RTL, see $(BENCH)/stop_mutants/unchanged.log"; exit 1; fi
	@test -n "$(STOP_MUTANTS)" || { echo "FAIL bench-stop-mutants: no patch in tests/cases/stop_mutants"; exit 1; }
	@start=$$(date +%s); \
	for patch in $(STOP_MUTANTS); do \
	  name=$$(basename $$patch .patch); copy=$(BENCH)/stop_mutants/$$name; \
	  mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -d $$copy -p1 --no-backup-if-mismatch < $$patch \
	    || { echo "FAIL bench-stop-mutants: $$patch does not apply to rtl/"; exit 1; }; \
	  echo "bench-stop-mutants: building $$name, $$(head -1 $$patch)"; \
	  ( $(VERILATOR_BENCH) +define+MXE_ROWS=8 -Mdir $$copy/obj -o ../mxe_cluster_tb \
	      $(patsubst rtl/%,$$copy/rtl/%,$(BENCH_RTL)) $(BENCH_TB) > $$copy/build.log 2>&1 \
	    && timeout $(STOP_MUTANTS_TIMEOUT) $$copy/mxe_cluster_tb $(STOP_MUTANTS_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$copy/run.log 2>&1; \
	    rm -rf $$copy/obj; echo "bench-stop-mutants: $$name done" ) & \
	  while [ $$(jobs -rp | wc -l) -ge $(STOP_MUTANTS_BUILDS) ]; do wait -n; done; \
	done; wait; \
	survivors=0; for patch in $(STOP_MUTANTS); do \
	  name=$$(basename $$patch .patch); log=$(BENCH)/stop_mutants/$$name/run.log; \
	  if [ ! -s $$log ]; then \
	    echo "FAIL bench-stop-mutants: $$name did not build or run, see $(BENCH)/stop_mutants/$$name"; survivors=$$((survivors + 1)); \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    echo "caught $$name: $$(grep -m1 -E '^ERROR' $$log | cut -c1-150)"; \
	  elif [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "FAIL bench-stop-mutants: $$name survives: $$(head -1 $$patch)"; survivors=$$((survivors + 1)); \
	  else \
	    echo "FAIL bench-stop-mutants: $$name ended without a verdict, see $$log"; survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	echo "bench-stop-mutants: $(words $(STOP_MUTANTS)) faults in $$(( $$(date +%s) - start )) s, $(STOP_MUTANTS_BUILDS) builds side by side"; \
	if [ $$survivors -ne 0 ]; then echo "FAIL bench-stop-mutants: $$survivors of $(words $(STOP_MUTANTS)) faults not caught"; exit 1; fi; \
	echo "PASS bench-stop-mutants: $(STOP_MUTANTS_RUN) catches all $(words $(STOP_MUTANTS)) faults"

# GEMM runs at every allowed ROWS, against the model; outside sign-off, which keeps the parameters
rows-sweep: $(ROWS_SWEEP:%=$(BENCH)/rows_%/mxe_cluster_tb)
	@failed=0; \
	for rows in $(ROWS_SWEEP); do \
	  for run in $(ROWS_SWEEP_RUNS); do \
	    log=$(BENCH)/rows_$$rows/$$run.log; \
	    $(BENCH)/rows_$$rows/mxe_cluster_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf 'ROWS %s %-12s %s  %s\n' $$rows $$run $$verdict "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  done; \
	done; \
	echo "rows-sweep: $$failed runs failed"; \
	[ $$failed -eq 0 ]

# Settings of the part that its design descriptions repeat for sign-off: the reset edge of reset_core and the rows
PART_DESIGNS := designs/$(TILE)$(PART_SUFFIX).json designs/$(CLUSTER)$(PART_SUFFIX).json
PART_SETTINGS_BAD := $(BUILD)/checks/part_settings_bad

.PHONY: check-part-settings check-part-settings-bad
check-part-settings:
	scripts/check_part_settings $(PART) $(PART_RESET_EDGE) $(PART_ROWS) $(PART_DESIGNS)

# Each description with its reset_core run moved to another edge must fail
check-part-settings-bad:
	@rm -rf $(PART_SETTINGS_BAD) && mkdir -p $(PART_SETTINGS_BAD)
	@for design in $(PART_DESIGNS); do \
	  bad=$(PART_SETTINGS_BAD)/$$(basename $$design); \
	  sed -f tests/cases/part_settings_edge_zero.sed $$design > $$bad || exit 1; \
	  scripts/expect_failure "FAIL reset_edge" scripts/check_part_settings $(PART) $(PART_RESET_EDGE) $(PART_ROWS) $$bad \
	    || exit 1; \
	done
