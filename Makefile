# Guadiana-IOC build: make ci runs what CI runs, make signoff the whole sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_CONFIG := signoff/guadiana_ioc.toml

include flow/tech/tech.mk
include tools/tools.mk
include flow/flow.mk
include flow/rc/rc.mk
include scripts/checks.mk
include scripts/scan_enable.mk
include scripts/handoff.mk
include tb/bench.mk
include tools/bench.mk
include flow/trial/trial.mk
include scripts/abstract.mk
include scripts/port_timing.mk
include eco/eco.mk
include eco/way_disable.mk
include eco/way_disable/pnr.mk
include eco/way_disable/bench.mk
include eco/low_power.mk
include eco/low_power/bench.mk
include tools/way_disable.mk

.PHONY: help model reset-x-check ci ci-signoff ci-way ci-eq ci-early signoff signoff-ports

help:
	@echo "make ci          what CI runs: sign-off of lock, design and bench on the frozen RTL, and of design,"
	@echo "                 bench, coverage and mutants on the patched RTL of 1.2; the flow through global"
	@echo "                 placement; equivalence; early sign-off; the floorplan check"
	@echo "make synth       synthesis into build/synth"
	@echo "make model       the protocol models (outside CI)"
	@echo "make pnr-views   the LEF abstract and the flow's first Liberty models in build/pnr/final"
	@echo "make handoff-models  the Liberty models of both modes on sign-off's parasitics in build/models"
	@echo "make eco-ports   the port isolation ECO on the routed 1.0 block into build/eco (release 1.1)"
	@echo "make way-src     the RTL and bench of release 1.2, patched from eco/way_disable into a copy"
	@echo "make way-bench   the 1.2 bench in Verilator; make way-synth its reference netlist"
	@echo "make way-eco     the way-disable ECO on the routed 1.1 block into build/way_disable/pnr"
	@echo "make signoff     the 1.0 block, the 1.1 ECO and the 1.2 way-disable ECO from a clean checkout, each"
	@echo "                 checked against its manifest, the abstract, equivalence, then the whole sign-off"
	@echo "                 of the way-disable level and the own checks"
	@echo "make handoff     the hand-off package with its manifest in build/handoff; make handoff-check checks it"

# Protocol models
model:
	$(MAKE) -C model

# Own checks
RESET_X_ROOT ?=
reset-x-check:
	tools/reset_x_check.sh $(RESET_X_ROOT)

# Continuous integration
CI_DIR := build/ci
PLACED_NETLIST := $(CI_DIR)/3_place.v

# The frozen RTL of 1.0 keeps its bench run. Coverage and mutants are judged
# on the patched RTL of the way-disable level, which is what the layout holds.
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_DIR)/signoff

$(PLACED_NETLIST): pnr-place scripts/def_netlist.tcl
	@mkdir -p $(@D)
	ASAP7_PLATFORM=$(ASAP7_PLATFORM) NETLIST_DEF=$(PNR_RESULTS)/3_place.def NETLIST_OUT=$@ \
	  openroad -no_init -no_splash -exit scripts/def_netlist.tcl > $(CI_DIR)/def_netlist.log 2>&1 \
	  || { tail -20 $(CI_DIR)/def_netlist.log; exit 1; }

ci-eq: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(PLACED_NETLIST) EQ_DIR=$(CI_DIR)/eq

ci-early: pnr-place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_place.def --out $(CI_DIR)/early

# The function checks again on the patched RTL of the way-disable level
ci-way: way-src
	signoff run $(WAY_SIGNOFF_CONFIG) --only design,bench,coverage,mutants --out $(CI_DIR)/way_signoff

ci: tech-check ci-signoff ci-way pnr-ci ci-eq ci-early

# Whole sign-off
# The 1.0 block is rebuilt from the committed files and must match the 1.0
# manifest, the port isolation ECO on it must match the 1.1 manifest, and the
# way-disable ECO on that must match the 1.2 manifest. Sign-off, the timing models on sign-off's
# parasitics and the project's own checks judge the way-disable level. All of
# them run even when one fails, and the target fails if any did.
OWN_CHECKS = way-eq-netlist way-eq reset-x-check scan-check scan-enable-check slvt-check pnr-check pnr-margins rc-correlate \
  views-check mode-hold
SIGNOFF_ARGS ?=

signoff: tech-check synth way-synth way-views way-final-check
	@status=0; \
	signoff run $(WAY_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory handoff-models || { echo "signoff: handoff-models failed"; status=1; }; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check RESET_X_ROOT=$(WAY_SRC) SCAN_NETLIST=$(WAY_FINAL)/guadiana_ioc.v \
	    SCAN_REPORT=$(WAY_FINAL)/scan_chains.rpt SLVT_LAYOUT=$(WAY_FINAL)/guadiana_ioc.def \
	    CHECK_DEF=$(WAY_FINAL)/guadiana_ioc.def VIEWS_DIR=$(WAY_FINAL) VIEWS_SIGNOFF=$(WAY_SIGNOFF_DIR) \
	    || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Sign-off of the port isolation level of release 1.1 alone
signoff-ports: tech-check synth eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
