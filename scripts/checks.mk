# Own checks on the layout; include after flow/flow.mk

CHECK_DIR  ?= build/checks
CHECK_JOBS ?= 2
# The tag SRAM model counts reads into the testbench package, so the package
# comes along.
CHECK_MODELS = tb/ioc_bench_pkg.sv tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram7_128x64.v \
  tb/models/fakeram_256x128.v

.PHONY: scan-check scan-check-damaged slvt-check views-check

# Scan shift through every chain
# SCAN_NETLIST is a Verilog netlist or a stage DEF, which the check turns into
# one. The routed flow's netlist replaces the placed DEF once it exists.
SCAN_NETLIST ?= $(PNR_RESULTS)/3_place.def
SCAN_REPORT  ?= $(PNR_REPORTS)/scan_chains.rpt
SCAN_DOMAINS ?= $(shell sed -n 's/^export SCAN_DOMAINS *= *//p' flow/config.mk)
SCAN_CHECK = python3 scripts/scan_check.py --report $(SCAN_REPORT) --domains "$(SCAN_DOMAINS)" \
  --liberty $(TECH_LIBERTY) --models $(CHECK_MODELS) --platform $(ASAP7_PLATFORM) --jobs $(CHECK_JOBS)

scan-check:
	$(SCAN_CHECK) --netlist $(SCAN_NETLIST) --out $(CHECK_DIR)/scan

# The same check on a copy with three planted faults: a flop taken out of
# chain 3, two flops of chain 7 exchanged and an inverter in chain 16. It
# passes only when the check fails on exactly those chains.
DAMAGED_DIR = $(CHECK_DIR)/damaged

scan-check-damaged:
	@mkdir -p $(DAMAGED_DIR)
	@case "$(SCAN_NETLIST)" in \
	  *.def) ASAP7_PLATFORM=$(ASAP7_PLATFORM) NETLIST_DEF=$(SCAN_NETLIST) NETLIST_OUT=$(DAMAGED_DIR)/source.v \
	    openroad -no_init -no_splash -exit -threads 1 scripts/def_netlist.tcl > $(DAMAGED_DIR)/source.log 2>&1 ;; \
	  *) cp $(SCAN_NETLIST) $(DAMAGED_DIR)/source.v ;; \
	esac || { echo "scan-check-damaged: FAIL (no netlist from $(SCAN_NETLIST))"; exit 1; }
	@python3 scripts/scan_damage.py --report $(SCAN_REPORT) --skip 3 400 --swap 7 100 500 --invert 16 30 \
	  $(DAMAGED_DIR)/source.v $(DAMAGED_DIR)/damaged.v \
	  || { echo "scan-check-damaged: FAIL (faults could not be planted)"; exit 1; }
	@$(SCAN_CHECK) --netlist $(DAMAGED_DIR)/damaged.v --out $(DAMAGED_DIR)/scan > $(DAMAGED_DIR)/check.log; \
	  status=$$?; cat $(DAMAGED_DIR)/check.log; \
	  failed=$$(sed -n 's/^FAIL chain \([0-9]*\) .*/\1/p' $(DAMAGED_DIR)/check.log | xargs); \
	  if [ $$status -eq 1 ] && [ "$$failed" = "3 7 16" ]; then \
	    echo "scan-check-damaged: PASS (the check failed chains 3, 7 and 16, as planted)"; \
	  else \
	    echo "scan-check-damaged: FAIL (exit $$status, chains failed: $${failed:-none})"; exit 1; \
	  fi

# SLVT share of the standard cells
SLVT_LAYOUT ?= $(PNR_RESULTS)/3_place.def
SLVT_LIMIT  ?= 35

slvt-check:
	python3 scripts/slvt_check.py $(SLVT_LAYOUT) --limit $(SLVT_LIMIT)

# Hand-off views against the RTL ports, the final DEF and each other, in
# each mode
VIEWS_DIR     ?= $(PNR_DIR)/final
VIEWS_MODELS  ?= $(MODELS_DIR)
VIEWS_SIGNOFF ?= $(SIGNOFF_DIR)
config_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
VIEWS_CHECK = python3 scripts/check_views.py --top guadiana_ioc --rtl rtl/guadiana_ioc.sv --def $(VIEWS_DIR)/guadiana_ioc.def \
  --tech-lef $(wildcard $(ASAP7_PLATFORM)/lef/asap7_tech_1x_*.lef) --lef $(VIEWS_DIR)/guadiana_ioc.lef \
  --reserved-layer M7 --reserve $(call config_setting,M7_RESERVED_TRACKS) $(call config_setting,M7_RESERVED_PERIOD) \
  --edge-layers $(call config_setting,IO_PLACER_H) $(call config_setting,IO_PLACER_V) --supply-layer M9 \
  --clock core_clk --clock-ports 'dev_* host_* sd_*'

views-check:
	@status=0; \
	for mode in func shift; do \
	  models=$(VIEWS_MODELS)/guadiana_ioc$$([ $$mode = func ] || echo _$$mode); \
	  echo "== $$mode models"; \
	  $(VIEWS_CHECK) --slow $${models}_slow.lib --fast $${models}_fast.lib --typ $${models}_typ.lib || status=1; \
	done; \
	echo "== abstract against the layout"; \
	$(MAKE) --no-print-directory abstract-check ABSTRACT_LEF=$(VIEWS_DIR)/guadiana_ioc.lef \
	  ABSTRACT_DEF=$(VIEWS_DIR)/guadiana_ioc.def ABSTRACT_GDS=$(VIEWS_DIR)/guadiana_ioc.gds || status=1; \
	echo "== models against sign-off"; \
	$(VIEWS_TIMING) || status=1; \
	exit $$status

# Every port arc of the models against sign-off's timing of the same layout,
# in both modes and at every corner, at the pins and with the mode's driving
# cell on every input. Both comparisons fail over 2 ps. The flat sessions on
# sign-off's database are kept in the output folder and reused while their
# inputs are the same.
VIEWS_TIMING = python3 scripts/check_view_timing.py --signoff $(VIEWS_SIGNOFF) --models $(VIEWS_MODELS) \
  --platform $(ASAP7_PLATFORM) --out $(CHECK_DIR)/view_timing --threads 4 --bound-with-driver

# Ten worst setup paths at SS and hold paths at FF on sign-off's extraction
# The router can't read the database that sign-off writes (an older schema),
# so OpenROAD reads it here.
PATHS_DIR   ?= build/checks/paths
SIGNOFF_DIR ?= $(WAY_SIGNOFF_DIR)
PATHS_RUN = ASAP7_PLATFORM=$(ASAP7_PLATFORM) PATHS_SIGNOFF_DIR=$(SIGNOFF_DIR) PATHS_SDC=constraints/func.sdc \
  PATHS_COUNT=10 openroad -no_init -no_splash -threads 2 -exit scripts/worst_paths.tcl

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(PATHS_DIR)
	@PATHS_CORNER=SS PATHS_SIDE=max $(PATHS_RUN) > $(PATHS_DIR)/ss_setup.log 2>&1 \
	  || { tail -5 $(PATHS_DIR)/ss_setup.log; exit 1; }
	@PATHS_CORNER=FF PATHS_SIDE=min $(PATHS_RUN) > $(PATHS_DIR)/ff_hold.log 2>&1 \
	  || { tail -5 $(PATHS_DIR)/ff_hold.log; exit 1; }
	@for report in ss_setup ff_hold; do \
	  sed -n '/^slack_ps/,$$p' $(PATHS_DIR)/$$report.log > $(PATHS_DIR)/$$report.txt; \
	  test $$(wc -l < $(PATHS_DIR)/$$report.txt) -eq 11 || { echo "worst-paths: $$report has no ten paths"; exit 1; }; \
	  echo "== $$report"; cat $(PATHS_DIR)/$$report.txt; \
	done
