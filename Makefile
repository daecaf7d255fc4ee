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
include tools/low_power.mk
include eco/low_power/pnr.mk
include eco/low_power/checks.mk
include eco/low_power/bench.mk
include tools/way_disable.mk

.PHONY: help model reset-x-check ci ci-signoff ci-way ci-eq ci-early ci-lp ci-lp-eq ci-lp-early lp-pnr-ci
.PHONY: signoff signoff-ports signoff-way

help:
	@echo "make ci          what CI runs: sign-off of lock, design and bench on the frozen RTL, and of design,"
	@echo "                 bench, coverage and mutants on the RTL of 1.3; the 1.3 flow through placement with"
	@echo "                 its placed-block gate, floorplan check, equivalence and early sign-off"
	@echo "make synth       synthesis into build/synth"
	@echo "make model       the protocol models (outside CI)"
	@echo "make pnr-views   the LEF abstract and the flow's first Liberty models in build/pnr/final"
	@echo "make handoff-models  the Liberty models of both modes on sign-off's parasitics in build/models"
	@echo "make eco-ports   the port isolation ECO on the routed 1.0 block into build/eco (release 1.1)"
	@echo "make way-src     the RTL and bench of release 1.2, patched from eco/way_disable into a copy"
	@echo "make way-bench   the 1.2 bench in Verilator; make way-synth its reference netlist"
	@echo "make way-eco     the way-disable ECO on the routed 1.1 block into build/way_disable/pnr"
	@echo "make signoff     the 1.0 block, the 1.1 ECO and the 1.2 way-disable ECO from a clean checkout, each"
	@echo "                 checked against its manifest, then the 1.3 layout, the whole sign-off of the"
	@echo "                 low-power level and the own checks on it"
	@echo "make signoff-way the whole sign-off of the 1.2 way-disable level alone"
	@echo "make handoff     the hand-off package of 1.3 with its manifest in build/handoff; make handoff-check checks it"
	@echo "make lp-own-checks  the own checks on the 1.3 layout, as make signoff runs them"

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

# Release 1.3: the function checks on its RTL, and its flow through placement
# with the placed-block gate, the floorplan check, the placed netlist's proof
# and early sign-off
LP_SIGNOFF_CONFIG = signoff/guadiana_ioc_low_power.toml
LP_SIGNOFF_DIR    = build/signoff/guadiana_ioc_low_power
LP_PLACED_NETLIST := $(CI_DIR)/lp_3_place.v

ci-lp: lp-src
	signoff run $(LP_SIGNOFF_CONFIG) --only design,bench,coverage,mutants --out $(CI_DIR)/lp_signoff

lp-pnr-ci: lp-pnr-place
	$(MAKE) --no-print-directory lp-pnr-gate
	$(MAKE) --no-print-directory lp-pnr-check LP_CHECK_DEFS=$(LP_RESULTS)/3_place.def

$(LP_PLACED_NETLIST): lp-pnr-place scripts/def_netlist.tcl
	@mkdir -p $(@D)
	ASAP7_PLATFORM=$(ASAP7_PLATFORM) NETLIST_DEF=$(LP_RESULTS)/3_place.def NETLIST_OUT=$@ \
	  openroad -no_init -no_splash -exit scripts/def_netlist.tcl > $(CI_DIR)/lp_def_netlist.log 2>&1 \
	  || { tail -20 $(CI_DIR)/lp_def_netlist.log; exit 1; }

ci-lp-eq: $(LP_PLACED_NETLIST)
	$(MAKE) --no-print-directory lp-eq EQ_NETLIST=$(LP_PLACED_NETLIST) EQ_DIR=$(CI_DIR)/lp_eq

ci-lp-early: lp-pnr-place
	signoff run $(LP_SIGNOFF_CONFIG) --early $(LP_RESULTS)/3_place.def --out $(CI_DIR)/lp_early

ci: tech-check ci-signoff ci-lp lp-pnr-ci ci-lp-eq ci-lp-early

# Whole sign-off
# The 1.0 block is rebuilt from the committed files and must match the 1.0
# manifest, the port isolation ECO on it must match the 1.1 manifest, and the
# way-disable ECO on that must match the 1.2 manifest. The 1.3 layout is then
# built, and sign-off, the timing models on its parasitics and the project's
# own checks judge the low-power level. All of them run even when one fails,
# and the target fails if any did.
SIGNOFF_ARGS ?=

signoff: tech-check synth way-synth way-views way-final-check lp-synth lp-pnr-views
	@status=0; \
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory lp-own-checks || { echo "signoff: lp-own-checks failed"; status=1; }; \
	exit $$status

# Sign-off of the way-disable level of release 1.2 alone, with its own checks
OWN_CHECKS = way-eq-netlist way-eq reset-x-check scan-check scan-enable-check slvt-check pnr-check pnr-margins rc-correlate \
  views-check mode-hold

signoff-way: tech-check synth way-synth way-views way-final-check
	@status=0; \
	signoff run $(WAY_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory handoff-models HANDOFF_SIGNOFF=$(WAY_SIGNOFF_DIR) \
	  || { echo "signoff: handoff-models failed"; status=1; }; \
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
