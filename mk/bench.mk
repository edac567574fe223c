# Testbench runs

BENCH := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.0
BENCH_FAULT := g_bank[0]

# A core edge inside the result writes of the first GEMM of test=reset_core, and the banks it writes
BENCH_RESET_EDGE := 220
BENCH_RESET_BUSY := g_bank[0].u_bank_r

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
  +test=regs

ROWS_SWEEP := 6 7 8
ROWS_SWEEP_RUNS := workload short_k wrap loadstore

VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
  --top-module mxe_cluster_tb

.PHONY: bench bench-build rows-sweep

# Build the bench once for each ROWS
$(BENCH)/rows_%/mxe_cluster_tb: $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) +define+MXE_ROWS=$* -Mdir $(@D)/obj -o ../mxe_cluster_tb $(BENCH_RTL) $(BENCH_TB) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

bench-build: $(BENCH)/rows_8/mxe_cluster_tb

# Run every run, print each verdict and the total time; a run passes on a last line of BENCH PASS.
# A simulator that compiles and runs in one command stands in when the tool layer sets BENCH_SIMULATE.
bench: $(if $(BENCH_SIMULATE),,$(BENCH)/rows_8/mxe_cluster_tb)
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
	    $(BENCH)/rows_8/mxe_cluster_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  fi; \
	  seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-52s %s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'bench: %d runs failed, %.1f s in all\n' $$failed $$(echo "$$(date +%s.%N) - $$start" | bc); \
	[ $$failed -eq 0 ]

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
