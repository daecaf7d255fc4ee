# Testbench of release 1.2 with the cases of the 1.3.1 repairs on the 1.3 RTL, in Verilator; include after
# eco/way_disable/bench.mk and eco/low_power.mk

LP_BENCH_DIR ?= $(LP_DIR)/tb
LP_BENCH_FILES = $(addprefix $(LP_SRC)/,tb/ioc_bench_pkg.sv tb/models/fakeram7_128x64.v \
  tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/ICGx8DC_ASAP7_75t_R.v \
  tb/ioc_ref_model.sv tb/guadiana_ioc_tb.sv)
LP_BENCH_BINARY = $(LP_BENCH_DIR)/obj/guadiana_ioc_tb
# The runs of the 1.2 bench and the cases of the 1.3.1 repairs. The copy's
# design.json joins the last four into one simulation.
LP_BENCH_RUNS = $(WAY_BENCH_RUNS) repairs

.PHONY: lp-bench lp-bench-16

$(LP_BENCH_BINARY): $(LP_DESIGN) eco/low_power/bench.mk
	mkdir -p $(LP_BENCH_DIR)
	verilator --binary --timing --threads 1 -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module guadiana_ioc_tb -Mdir $(LP_BENCH_DIR)/obj -o guadiana_ioc_tb \
	  $(LP_FILES) $(LP_BENCH_FILES) > $(LP_BENCH_DIR)/build.log 2>&1 || (tail -20 $(LP_BENCH_DIR)/build.log; false)

# A run passes only when the last line before the simulator's closing report
# is BENCH PASS, as in make bench. Arguments: binary, bench folder, runs.
define lp_bench_runs
	mkdir -p $(2)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(3); do \
	  args="+test=$$run"; \
	  if [ $$run = random ]; then args="$$args +seed=1"; fi; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(1) $$args +period_ns=$(BENCH_PERIOD) > $(2)/logs/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(2)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-12s %-5s %6.2f s\n" $$run $$verdict $$seconds; \
	done; \
	printf "all runs %.2f s, %d failed\n" $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	test $$failed -eq 0
endef

lp-bench: $(LP_BENCH_BINARY)
	$(call lp_bench_runs,$(LP_BENCH_BINARY),$(LP_BENCH_DIR),$(LP_BENCH_RUNS))

# The smallest translation table, 16 entries
# The bench sets no parameter, so the copy of the 1.3 RTL gets 16 as the
# default of XLAT_ENTRIES. Only the repairs run is asked to pass there, and
# LP16_RUNS names others to try.
LP16_DIR    = $(LP_DIR)/entries_16
LP16_TOP    = $(LP16_DIR)/rtl/guadiana_ioc.sv
LP16_FILES  = $(patsubst $(LP_SRC)/%,$(LP16_DIR)/%,$(LP_FILES))
LP16_BINARY = $(LP16_DIR)/tb/obj/guadiana_ioc_tb
LP16_RUNS  ?= repairs

$(LP16_TOP): $(LP_DESIGN)
	rm -rf $(LP16_DIR)/rtl
	mkdir -p $(LP16_DIR)
	cp -r $(LP_SRC)/rtl $(LP16_DIR)/
	sed -i 's/^\(  parameter int XLAT_ENTRIES = \)30$$/\116/' $@
	grep -q '^  parameter int XLAT_ENTRIES = 16$$' $@

$(LP16_BINARY): $(LP16_TOP) eco/low_power/bench.mk
	mkdir -p $(LP16_DIR)/tb
	verilator --binary --timing --threads 1 -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module guadiana_ioc_tb -Mdir $(LP16_DIR)/tb/obj -o guadiana_ioc_tb \
	  $(LP16_FILES) $(LP_BENCH_FILES) > $(LP16_DIR)/tb/build.log 2>&1 || (tail -20 $(LP16_DIR)/tb/build.log; false)

lp-bench-16: $(LP16_BINARY)
	$(call lp_bench_runs,$(LP16_BINARY),$(LP16_DIR)/tb,$(LP16_RUNS))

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
