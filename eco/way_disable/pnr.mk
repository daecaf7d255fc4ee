# Way disable, the physical part: the netlist patch placed and routed on the
# 1.1 layout; include after eco/eco.mk and eco/way_disable.mk

WAY_PNR_THREADS ?= $(ECO_THREADS)
WAY_PNR_START    = runs/handoff_manifest_1.1.tsv

# Start database, the SDC that the 1.1 ECO read, the chain report that the
# 1.1 scan check read, and parasitics for the old nets. The flow's own
# extraction of 1.1 is the default. WAY_SIGNOFF_SPEF takes sign-off's instead
# (build/signoff/guadiana_ioc_eco/parasitics/SS.spef after make signoff),
# which must then match the 1.1 manifest as well.
WAY_START_DB     = $(ECO_RESULTS)/8_ports.odb
WAY_START_SDC    = $(PNR_RESULTS)/6_final.sdc
WAY_START_CHAINS = $(PNR_REPORTS)/4_cts_scan_chains.rpt
WAY_SIGNOFF_SPEF ?=
WAY_START_SPEF   = $(if $(WAY_SIGNOFF_SPEF),$(WAY_SIGNOFF_SPEF),$(ECO_RESULTS)/8_ports.spef)
WAY_PATCH        = eco/way_disable/netlist_patch.tcl

# Placement
export WAY_CENTROID_MAX_PINS    = 16
export WAY_PLACE_DISTANCE_LIMIT = 30

# Hold repair
# BUFx2_ASAP7_75t_R is the flow's own hold cell, since the HB delay cells are
# on the dont-use list. The margin is the flow's hold margin of 10 ps, kept for
# the top level's reading of hold inside the block. A pin with less than 50 ps
# of setup slack gets no buffer, which leaves room for the buffer's own delay
# at SS.
export WAY_HOLD_BUFFER      = BUFx2_ASAP7_75t_R
export WAY_HOLD_MARGIN      = 10
export WAY_HOLD_SETUP_GUARD = 50
export WAY_HOLD_ROUNDS      = 8

WAY_PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/orfs.mk \
  -f $(CURDIR)/eco/way_disable/orfs.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(abspath $(WAY_PNR_DIR)) TECH_DIR=$(abspath $(TECH_DIR)) \
  PNR_NETLIST=$(abspath $(PNR_NETLIST)) PNR_SDC=$(abspath $(PNR_SDC)) \
  NUM_CORES=$(WAY_PNR_THREADS) OPENROAD_EXE=$(PNR_EXE)

.PHONY: way-start-check way-eco way-views way-final-check

# Layout files of the start database against the 1.1 manifest
way-start-check: eco-ports
	@mkdir -p $(WAY_PNR_DIR)
	@awk -F'\t' '$$2 ~ /^(gds|def|netlist|netlist_pg)$$/ { print $$4 "  $(ECO_FINAL)/" $$1 }' $(WAY_PNR_START) \
	  > $(WAY_PNR_DIR)/start.sha256
	@test $$(wc -l < $(WAY_PNR_DIR)/start.sha256) -eq 4 || { echo "way-start-check: $(WAY_PNR_START) lacks a layout file"; exit 1; }
	@if [ -n "$(WAY_SIGNOFF_SPEF)" ]; then \
	  awk -F'\t' '$$2 == "spef" { print $$4 "  $(WAY_SIGNOFF_SPEF)" }' $(WAY_PNR_START) >> $(WAY_PNR_DIR)/start.sha256; \
	  test $$(wc -l < $(WAY_PNR_DIR)/start.sha256) -eq 5 || { echo "way-start-check: $(WAY_PNR_START) lacks the SPEF"; exit 1; }; \
	fi
	sha256sum --check --strict $(WAY_PNR_DIR)/start.sha256

# New cells, hold repair, routing of the changed nets, fill, GDS
way-eco: way-start-check
	$(PNR_STAGE) $(WAY_FINAL)/guadiana_ioc.sum \
	  $(WAY_START_DB) $(WAY_START_SDC) $(WAY_START_SPEF) $(WAY_START_CHAINS) \
	  $(WAY_PATCH) eco/way_disable.tcl eco/way_disable/place_route.tcl \
	  eco/way_disable/pnr.mk eco/way_disable/orfs.mk flow/config.mk constraints/func.sdc constraints/shift.sdc \
	  /opt/signoff/sdc.tcl $(PNR_SCRIPTS)/stage_report.tcl $(PNR_SCRIPTS)/clock_report.tcl $(PNR_SCRIPTS)/gds_write.py -- \
	  $(WAY_PNR_MAKE) guadiana-way-eco guadiana-way-eco-gds \
	    WAY_START_DB=$(abspath $(WAY_START_DB)) WAY_START_SDC=$(abspath $(WAY_START_SDC)) \
	    WAY_START_SPEF=$(abspath $(WAY_START_SPEF)) WAY_SCAN_REPORT_IN=$(abspath $(WAY_START_CHAINS)) \
	    WAY_NETLIST_PATCH=$(abspath $(WAY_PATCH))

# LEF abstract of the result
way-views: way-eco
	$(PNR_STAGE) $(WAY_FINAL)/views.sum \
	  $(WAY_RESULTS)/9_way_disable.odb flow/config.mk flow/orfs.mk $(PNR_SCRIPTS)/views.tcl -- \
	  $(WAY_PNR_MAKE) guadiana-views VIEWS=lef VIEWS_DB=$(abspath $(WAY_RESULTS)/9_way_disable.odb) \
	    VIEWS_SDC=$(abspath constraints/func.sdc)

# The released layout of 1.2 against its manifest
# Later releases change no cell, pin or wire of it, so a rebuild from the
# committed files must give the same files.
WAY_RELEASED = runs/handoff_manifest_1.2.tsv

way-final-check: way-eco
	@awk -F'\t' '$$2 ~ /^(gds|def|netlist|netlist_pg)$$/ { print $$4 "  $(WAY_FINAL)/" $$1 }' $(WAY_RELEASED) \
	  > $(WAY_PNR_DIR)/released.sha256
	@test $$(wc -l < $(WAY_PNR_DIR)/released.sha256) -eq 4 || { echo "way-final-check: $(WAY_RELEASED) lacks a layout file"; exit 1; }
	sha256sum --check --strict $(WAY_PNR_DIR)/released.sha256
