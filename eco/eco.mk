# Port isolation on the routed 1.0 block; include after flow/flow.mk
#
# The 1.0 database is rebuilt by the flow as it was released, and must match
# the sums of the 1.0 package before the ECO starts from it.

ECO_DIR      ?= build/eco
ECO_THREADS  ?= $(PNR_THREADS)
ECO_RESULTS   = $(ECO_DIR)/results/asap7/guadiana_ioc/base
ECO_REPORTS   = $(ECO_DIR)/reports/asap7/guadiana_ioc/base
ECO_FINAL     = $(ECO_DIR)/final
ECO_START     = runs/handoff_manifest_1.0.tsv

ECO_SIGNOFF_CONFIG = signoff/guadiana_ioc_eco.toml
ECO_SIGNOFF_DIR    = build/signoff/guadiana_ioc_eco

# Rule and cells (doc/integration.rst, Port isolation)
export ECO_PIN_CAP_LIMIT      = 3.0
export ECO_PIN_DISTANCE_LIMIT = 25
export ECO_DATA_BUFFER        = BUFx4_ASAP7_75t_L
export ECO_CLOCK_BUFFER       = BUFx4f_ASAP7_75t_L
export ECO_ISOLATED_CLOCKS    = reg_clk
export ECO_KEPT_CLOCKS        = core_clk

ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/orfs.mk -f $(CURDIR)/eco/orfs.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(abspath $(ECO_DIR)) TECH_DIR=$(abspath $(TECH_DIR)) \
  PNR_NETLIST=$(abspath $(PNR_NETLIST)) PNR_SDC=$(abspath $(PNR_SDC)) \
  NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(PNR_EXE)

.PHONY: eco-start-check eco-ports eco-views

# Layout files of the start database against the 1.0 manifest
eco-start-check: pnr-eco
	@mkdir -p $(ECO_DIR)
	@awk -F'\t' '$$2 ~ /^(gds|def|netlist|netlist_pg)$$/ { print $$4 "  $(PNR_DIR)/final/" $$1 }' $(ECO_START) \
	  > $(ECO_DIR)/start.sha256
	@test $$(wc -l < $(ECO_DIR)/start.sha256) -eq 4 || { echo "eco-start-check: $(ECO_START) lacks a layout file"; exit 1; }
	sha256sum --check --strict $(ECO_DIR)/start.sha256

# Buffers, routing of the changed nets, fill, GDS
eco-ports: eco-start-check
	$(PNR_STAGE) $(ECO_FINAL)/guadiana_ioc.sum \
	  $(PNR_RESULTS)/7_eco.odb $(PNR_RESULTS)/6_final.sdc $(PNR_DIR)/final/guadiana_ioc.slow.spef \
	  eco/port_isolation.tcl eco/eco.mk eco/orfs.mk flow/config.mk \
	  $(PNR_SCRIPTS)/stage_report.tcl $(PNR_SCRIPTS)/clock_report.tcl $(PNR_SCRIPTS)/gds_write.py -- \
	  $(ECO_MAKE) guadiana-port-eco guadiana-port-eco-gds \
	    ECO_START_DB=$(abspath $(PNR_RESULTS)/7_eco.odb) ECO_START_SDC=$(abspath $(PNR_RESULTS)/6_final.sdc) \
	    ECO_START_SPEF=$(abspath $(PNR_DIR)/final/guadiana_ioc.slow.spef)

# LEF abstract of the result
eco-views: eco-ports
	$(PNR_STAGE) $(ECO_FINAL)/views.sum \
	  $(ECO_RESULTS)/8_ports.odb flow/config.mk flow/orfs.mk $(PNR_SCRIPTS)/views.tcl -- \
	  $(ECO_MAKE) guadiana-views VIEWS=lef VIEWS_DB=$(abspath $(ECO_RESULTS)/8_ports.odb) \
	    VIEWS_SDC=$(abspath constraints/func.sdc)
