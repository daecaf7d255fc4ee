# Testbench of release 1.2 on the patched copy, built and run in Verilator; include after tb/bench.mk
# and eco/way_disable.mk

WAY_BENCH_DIR ?= $(WAY_DIR)/tb
WAY_BENCH_FILES = $(addprefix $(WAY_SRC)/,tb/ioc_bench_pkg.sv tb/models/fakeram7_128x64.v \
  tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tb/ioc_ref_model.sv tb/guadiana_ioc_tb.sv)
# The runs of make bench and the way-disable run, each in a simulation of its own. The copy's
# design.json gives the last three as one.
WAY_BENCH_RUNS = $(BENCH_RUNS) way_disable
WAY_BENCH_BINARY = $(WAY_BENCH_DIR)/obj/guadiana_ioc_tb

.PHONY: way-bench

# The copy is made again only when a patch or a base file changes, so its
# design.json stands for all its files.
$(WAY_BENCH_BINARY): $(WAY_DESIGN) eco/way_disable/bench.mk
	mkdir -p $(WAY_BENCH_DIR)
	verilator --binary --timing --threads 1 -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module guadiana_ioc_tb -Mdir $(WAY_BENCH_DIR)/obj -o guadiana_ioc_tb \
	  $(WAY_FILES) $(WAY_BENCH_FILES) > $(WAY_BENCH_DIR)/build.log 2>&1 || (tail -20 $(WAY_BENCH_DIR)/build.log; false)

# A run passes only when the last line before the simulator's closing report
# is BENCH PASS, as in make bench.
way-bench: $(WAY_BENCH_BINARY)
	mkdir -p $(WAY_BENCH_DIR)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(WAY_BENCH_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=1"; fi; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(WAY_BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $(WAY_BENCH_DIR)/logs/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(WAY_BENCH_DIR)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-12s %-5s %6.2f s\n" $$run $$verdict $$seconds; \
	done; \
	printf "all runs %.2f s, %d failed\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	test $$failed -eq 0
