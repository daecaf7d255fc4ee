# Guadiana-IOC build: make ci runs what CI runs, make signoff the whole sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_CONFIG := signoff/guadiana_ioc.toml

include flow/tech/tech.mk
include tools/tools.mk
include flow/flow.mk
include flow/rc/rc.mk
include scripts/checks.mk
include scripts/handoff.mk
include tb/bench.mk
include tools/bench.mk
include flow/trial/trial.mk
include scripts/abstract.mk
include scripts/port_timing.mk
include eco/eco.mk

.PHONY: help model reset-x-check ci ci-signoff ci-eq ci-early signoff

help:
	@echo "make ci          what CI runs: sign-off of lock, design and bench; the flow through"
	@echo "                 global placement; equivalence; early sign-off; the floorplan check"
	@echo "make synth       synthesis into build/synth"
	@echo "make model       the protocol models (outside CI)"
	@echo "make pnr-views   the LEF abstract and the flow's first Liberty models in build/pnr/final"
	@echo "make handoff-models  the Liberty models of both modes on sign-off's parasitics in build/models"
	@echo "make eco-ports   the port isolation ECO on the routed 1.0 block into build/eco"
	@echo "make signoff     the 1.0 block from a clean checkout, checked against its manifest, the ECO on it, its"
	@echo "                 abstract, then the whole sign-off of the ECO level and the own checks"
	@echo "make handoff     the hand-off package with its manifest in build/handoff; make handoff-check checks it"

# Protocol models
model:
	$(MAKE) -C model

# Own checks
reset-x-check:
	tools/reset_x_check.sh

# Continuous integration
CI_DIR := build/ci
PLACED_NETLIST := $(CI_DIR)/3_place.v

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff

$(PLACED_NETLIST): pnr-place scripts/def_netlist.tcl
	@mkdir -p $(@D)
	ASAP7_PLATFORM=$(ASAP7_PLATFORM) NETLIST_DEF=$(PNR_RESULTS)/3_place.def NETLIST_OUT=$@ \
	  openroad -no_init -no_splash -exit scripts/def_netlist.tcl > $(CI_DIR)/def_netlist.log 2>&1 \
	  || { tail -20 $(CI_DIR)/def_netlist.log; exit 1; }

ci-eq: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(PLACED_NETLIST) EQ_DIR=$(CI_DIR)/eq

ci-early: pnr-place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RESULTS)/3_place.def --out $(CI_DIR)/early

ci: tech-check ci-signoff pnr-ci ci-eq ci-early

# Whole sign-off
# The 1.0 block is rebuilt from the committed files and must match the 1.0
# manifest, then the port isolation ECO runs on it, and sign-off, the timing
# models on sign-off's parasitics and the project's own checks judge the ECO
# level. All of them run even when one fails, and the target fails if any did.
OWN_CHECKS = reset-x-check scan-check slvt-check pnr-check pnr-margins rc-correlate views-check
SIGNOFF_ARGS ?=

signoff: tech-check synth eco-views
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory handoff-models || { echo "signoff: handoff-models failed"; status=1; }; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(ECO_FINAL)/guadiana_ioc.v \
	    SCAN_REPORT=$(PNR_REPORTS)/4_cts_scan_chains.rpt SLVT_LAYOUT=$(ECO_FINAL)/guadiana_ioc.def \
	    CHECK_DEF=$(ECO_FINAL)/guadiana_ioc.def VIEWS_DIR=$(ECO_FINAL) VIEWS_SIGNOFF=$(ECO_SIGNOFF_DIR) \
	    || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
