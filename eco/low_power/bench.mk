# Testbench of release 1.2 on the 1.3 RTL, in Verilator; include after eco/way_disable/bench.mk and
# eco/low_power.mk

LP_BENCH_DIR ?= $(LP_DIR)/tb
LP_BENCH_FILES = $(addprefix $(LP_SRC)/,tb/ioc_bench_pkg.sv tb/models/fakeram7_128x64.v \
  tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/ICGx8DC_ASAP7_75t_R.v \
  tb/ioc_ref_model.sv tb/guadiana_ioc_tb.sv)
LP_BENCH_BINARY = $(LP_BENCH_DIR)/obj/guadiana_ioc_tb

.PHONY: lp-bench

$(LP_BENCH_BINARY): $(LP_DESIGN) eco/low_power/bench.mk
	mkdir -p $(LP_BENCH_DIR)
	verilator --binary --timing --threads 1 -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module guadiana_ioc_tb -Mdir $(LP_BENCH_DIR)/obj -o guadiana_ioc_tb \
	  $(LP_FILES) $(LP_BENCH_FILES) > $(LP_BENCH_DIR)/build.log 2>&1 || (tail -20 $(LP_BENCH_DIR)/build.log; false)

# A run passes only when the last line before the simulator's closing report
# is BENCH PASS, as in make bench.
lp-bench: $(LP_BENCH_BINARY)
	mkdir -p $(LP_BENCH_DIR)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(WAY_BENCH_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=1"; fi; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(LP_BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $(LP_BENCH_DIR)/logs/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(LP_BENCH_DIR)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-12s %-5s %6.2f s\n" $$run $$verdict $$seconds; \
	done; \
	printf "all runs %.2f s, %d failed\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	test $$failed -eq 0

# Access counts of the workload
# The same bench with a counter bound into each SRAM wrapper and clock gate,
# for the power estimates of the specification
LP_COUNT_BINARY = $(LP_BENCH_DIR)/count/guadiana_ioc_tb

.PHONY: lp-access-counts

$(LP_COUNT_BINARY): $(LP_DESIGN) eco/low_power/bench.mk scripts/access_counts.sv
	mkdir -p $(LP_BENCH_DIR)
	verilator --binary --timing --threads 1 -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module guadiana_ioc_tb -Mdir $(LP_BENCH_DIR)/count -o guadiana_ioc_tb \
	  $(LP_FILES) scripts/access_counts.sv $(LP_BENCH_FILES) > $(LP_BENCH_DIR)/count.log 2>&1 \
	  || (tail -20 $(LP_BENCH_DIR)/count.log; false)

lp-access-counts: $(LP_COUNT_BINARY)
	timeout 120 $(LP_COUNT_BINARY) +test=workload +period_ns=$(BENCH_PERIOD) > $(LP_BENCH_DIR)/count_workload.log 2>&1
	test "$$(grep -v '^- ' $(LP_BENCH_DIR)/count_workload.log | grep -v '^COUNT ' | tail -n 1)" = "BENCH PASS"
	grep '^COUNT ' $(LP_BENCH_DIR)/count_workload.log > $(LP_BENCH_DIR)/access_counts.txt
	python3 scripts/access_counts.py $(LP_BENCH_DIR)/access_counts.txt
