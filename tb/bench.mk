# Top-level testbench: build and the thirteen runs in Verilator

BENCH_DIR ?= build/tb
BENCH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := tb/ioc_bench_pkg.sv tb/models/fakeram7_128x64.v tb/models/fakeram_256x128.v \
  tb/models/ICGx1_ASAP7_75t_R.v tb/ioc_ref_model.sv tb/guadiana_ioc_tb.sv
# Sign-off takes at most twelve runs, so design.json runs the last two as one
# simulation (+test=model_cases,review_cases).
BENCH_RUNS := workload hits misses fill_error snoops shootdown flush realloc tag_ecc resets \
  random model_cases review_cases
BENCH_PERIOD := 1.142857
BENCH_BINARY := $(BENCH_DIR)/obj/guadiana_ioc_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

# Two build jobs and a single-threaded model, so that runs repeat exactly
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --threads 1 -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module guadiana_ioc_tb -Mdir $(BENCH_DIR)/obj -o guadiana_ioc_tb \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; false)

# Each run writes its log to build/tb/logs. A run passes only when the last
# line before the simulator's closing report (lines that start with "- ")
# is BENCH PASS, so a crash or a time-out counts as a failure.
bench: $(BENCH_BINARY)
	mkdir -p $(BENCH_DIR)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=1"; fi; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-12s %-5s %6.2f s\n" $$run $$verdict $$seconds; \
	done; \
	printf "all runs %.2f s, %d failed\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	test $$failed -eq 0
