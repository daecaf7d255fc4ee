# Own checks on the layout; include after flow/flow.mk

CHECK_DIR  ?= build/checks
CHECK_JOBS ?= 2
# The tag SRAM model counts reads into the testbench package, so the package
# comes along.
CHECK_MODELS = tb/ioc_bench_pkg.sv tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram7_128x64.v \
  tb/models/fakeram_256x128.v

.PHONY: scan-check scan-check-damaged scan-check-capture-damaged slvt-check views-check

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

# Damaged copies start from the netlist, written first when SCAN_NETLIST is a DEF
define damaged_source
	@mkdir -p $(1)
	@case "$(SCAN_NETLIST)" in \
	  *.def) ASAP7_PLATFORM=$(ASAP7_PLATFORM) NETLIST_DEF=$(SCAN_NETLIST) NETLIST_OUT=$(1)/source.v \
	    openroad -no_init -no_splash -exit -threads 1 scripts/def_netlist.tcl > $(1)/source.log 2>&1 ;; \
	  *) cp $(SCAN_NETLIST) $(1)/source.v ;; \
	esac || { echo "$@: FAIL (no netlist from $(SCAN_NETLIST))"; exit 1; }
endef

# The same check on a copy with three planted faults: a flop taken out of
# chain 3, two flops of chain 7 exchanged and an inverter in chain 16. It
# passes only when the check fails on exactly those chains.
DAMAGED_DIR = $(CHECK_DIR)/damaged

scan-check-damaged:
	$(call damaged_source,$(DAMAGED_DIR))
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

# A copy with the SE pin of flop 200 of chain 5 tied high. That flop still
# shifts, so the check passes only when every chain shifts, the capture on
# the chain's clock misses at that flop alone and every other capture passes.
CAPTURE_FAULT       = 5 200
CAPTURE_DAMAGED_DIR = $(CHECK_DIR)/capture_damaged

scan-check-capture-damaged:
	$(call damaged_source,$(CAPTURE_DAMAGED_DIR))
	@python3 scripts/scan_damage.py --report $(SCAN_REPORT) --tie-se $(CAPTURE_FAULT) \
	  $(CAPTURE_DAMAGED_DIR)/source.v $(CAPTURE_DAMAGED_DIR)/damaged.v \
	  || { echo "scan-check-capture-damaged: FAIL (the fault could not be planted)"; exit 1; }
	@log=$(CAPTURE_DAMAGED_DIR)/check.log; \
	  $(SCAN_CHECK) --netlist $(CAPTURE_DAMAGED_DIR)/damaged.v --out $(CAPTURE_DAMAGED_DIR)/scan > $$log; \
	  status=$$?; cat $$log; \
	  set -- $(CAPTURE_FAULT); \
	  clock=$$(sed -n "s/^chain $$1 \([a-z_]*\) .*/\1/p" $(SCAN_REPORT)); \
	  chains=$$(grep -c '^FAIL chain' $$log); \
	  missed=$$(sed -n 's/^FAIL capture on \([a-z_]*\): .*took a new value, \([0-9]*\) mismatch.*/\1 \2/p' $$log | xargs); \
	  passed=$$(grep -c '^PASS capture' $$log); \
	  others=$$(( $(words $(SCAN_DOMAINS)) / 2 - 1 )); \
	  if [ $$status -eq 1 ] && [ $$chains -eq 0 ] && [ "$$missed" = "$$clock 1" ] && [ $$passed -eq $$others ] \
	    && grep -q "^  chain $$1 place $$2 " $$log; then \
	    echo "scan-check-capture-damaged: PASS (the capture on $$clock missed at chain $$1 place $$2 alone, as planted)"; \
	  else \
	    echo "scan-check-capture-damaged: FAIL (exit $$status, chains failed: $$chains, captures missed: $${missed:-none})"; \
	    exit 1; \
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
# The same ports as MODEL_NO_ARCS in flow/models.mk
VIEWS_NO_ARCS ?= scan_en
VIEWS_RTL     ?= rtl/guadiana_ioc.sv
config_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
VIEWS_CHECK = python3 scripts/check_views.py --top guadiana_ioc --rtl $(VIEWS_RTL) --def $(VIEWS_DIR)/guadiana_ioc.def \
  --tech-lef $(wildcard $(ASAP7_PLATFORM)/lef/asap7_tech_1x_*.lef) --lef $(VIEWS_DIR)/guadiana_ioc.lef \
  --reserved-layer M7 --reserve $(call config_setting,M7_RESERVED_TRACKS) $(call config_setting,M7_RESERVED_PERIOD) \
  --edge-layers $(call config_setting,IO_PLACER_H) $(call config_setting,IO_PLACER_V) --supply-layer M9 \
  --clock core_clk --clock-ports 'dev_* host_* sd_*' --no-arcs $(VIEWS_NO_ARCS)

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
  --platform $(ASAP7_PLATFORM) --out $(CHECK_DIR)/view_timing --threads 4 --bound-with-driver --no-arcs $(VIEWS_NO_ARCS)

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
