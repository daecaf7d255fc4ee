# The testbench runs of BENCH_RUNS in poppy; include after tb/bench.mk

POPPY ?= poppy
POPPY_BENCH_DIR ?= build/tb/poppy

.PHONY: bench-poppy

$(POPPY_BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_FILES) design.json tools/bench.mk
	mkdir -p $(@D)
	printf "%s\n" $(BENCH_RTL) $(BENCH_FILES) > $@

# One simulation thread and a fixed seed, so that each run repeats exactly.
# poppy exits 1 on $error, and the verdict line is checked as well.
bench-poppy: $(POPPY_BENCH_DIR)/files.f
	mkdir -p $(POPPY_BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=1"; fi; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(POPPY) sim -f $(POPPY_BENCH_DIR)/files.f --top guadiana_ioc_tb --seed 1 \
	    --threads 1 --build-threads 2 --timescale 1ns/1ps $$args +period_ns=$(BENCH_PERIOD) \
	    > $(POPPY_BENCH_DIR)/logs/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(POPPY_BENCH_DIR)/logs/$$run.log && \
	     ! grep -q "BENCH FAIL" $(POPPY_BENCH_DIR)/logs/$$run.log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-12s %-5s %6.2f s\n" $$run $$verdict $$seconds; \
	done; \
	test $$failed -eq 0
