# Project checks and hand-off of the release 1.3 layout; include after eco/low_power/pnr.mk

LP_CHECK_DIR      ?= $(LP_DIR)/checks
LP_MODELS_DIR     ?= $(LP_DIR)/models
LP_HANDOFF_DIR    ?= $(LP_DIR)/handoff
LP_SIGNOFF_CONFIG  = signoff/guadiana_ioc_low_power.toml
LP_SIGNOFF_DIR     = build/signoff/guadiana_ioc_low_power

# Layout stages that the models and the package are built through. The checks
# themselves read the layout as it stands, as the 1.2 checks do.
LP_LAYOUT ?= lp-pnr-views

# Each check runs the project's own target in a make of its own, with the
# 1.3 files in place of the 1.2 ones.
LP_CHECK_MAKE = $(MAKE) --no-print-directory CHECK_DIR=$(LP_CHECK_DIR)

.PHONY: lp-models lp-reset-x-check lp-scan-check lp-scan-check-capture-damaged lp-scan-enable-check lp-slvt-check lp-stage-margins
.PHONY: lp-rc-correlate lp-rc-fit lp-rc-clock-fit lp-abstract-check lp-views-check lp-mode-hold lp-own-checks
.PHONY: lp-run-checks lp-handoff lp-handoff-check lp-handoff-record

# Timing models of both modes on sign-off's parasitics
# 7_eco is the database that the final folder is written from.
LP_MODELS = MODELS_DIR=$(LP_MODELS_DIR) MODELS_DB=$(LP_RESULTS)/7_eco.odb HANDOFF_SIGNOFF=$(LP_SIGNOFF_DIR) \
  MODELS_LAYOUT='$(LP_LAYOUT)'

lp-models:
	$(MAKE) --no-print-directory handoff-models $(LP_MODELS)

# Reset check on the 1.3 RTL copy
lp-reset-x-check: lp-src
	RESET_X_OUT=$(abspath $(LP_CHECK_DIR))/reset_x $(LP_CHECK_MAKE) reset-x-check RESET_X_ROOT=$(LP_SRC)

# Scan shift and capture on the routed netlist, with the chain order after
# the clock tree's reordering
lp-scan-check:
	$(LP_CHECK_MAKE) scan-check SCAN_NETLIST=$(LP_FINAL)/guadiana_ioc.v \
	  SCAN_REPORT=$(LP_REPORTS)/4_cts_scan_chains.rpt

# The capture check on a bad copy of the 1.3 netlist. Flop 200 of chain 5,
# which the 1.2 target ties, sits behind an entry gate that is closed in the
# capture, so the fault goes on flop 198, which the capture clocks.
lp-scan-check-capture-damaged:
	$(LP_CHECK_MAKE) scan-check-capture-damaged SCAN_NETLIST=$(LP_FINAL)/guadiana_ioc.v \
	  SCAN_REPORT=$(LP_REPORTS)/4_cts_scan_chains.rpt CAPTURE_FAULT="5 198"

lp-scan-enable-check:
	$(LP_CHECK_MAKE) scan-enable-check SCAN_ENABLE_SIGNOFF=$(LP_SIGNOFF_DIR)

lp-slvt-check:
	$(LP_CHECK_MAKE) slvt-check SLVT_LAYOUT=$(LP_FINAL)/guadiana_ioc.def

# Setup margin at each checkpoint of the 1.3 flow
# pnr-margins writes the 1.0 record in runs/, so the script is called here
# with a file of its own.
lp-stage-margins:
	@mkdir -p $(LP_CHECK_DIR)
	STAGE_MARGINS_VERDICT=$(LP_CHECK_DIR)/stage_margins.verdict \
	  tclsh scripts/stage_margins.tcl $(LP_REPORTS) $(LP_CHECK_DIR)/stage_margins.rst $(STAGE_MARGINS)

# Global route against extraction on the 1.3 databases
# The global route is repeated with the 1.3 settings, and must give the
# flow's own guides. The estimate is the one that the flow ran with
# (LP_RC_TABLE in eco/low_power/pnr.mk).
LP_RC_DIR ?= $(LP_CHECK_DIR)/rc
LP_RC_ARGS = RC_DEF=$(LP_RESULTS)/6_final.def \
  RC_CTS_ODB=$(LP_RESULTS)/4_cts.odb RC_CTS_SDC=$(LP_RESULTS)/4_cts.sdc RC_FLOW_GUIDE=$(LP_RESULTS)/route.guide \
  'RC_FLOW_MAKE=$$(LP_PNR_MAKE)'

lp-rc-correlate:
	$(LP_CHECK_MAKE) rc-correlate RC_DIR=$(LP_RC_DIR) $(LP_RC_ARGS) \
	  RC_CONFIG='$(LP_CONFIG) flow/config.mk $(LP_RC_FILES)' RC_TABLE=$(LP_RC_TABLE)

# Clock scale factors of the third correlation attempt
# (eco/low_power/clock_rc_scale.tcl), from extraction of the 1.3 layout as it
# stands and the lengths that its global route gives. Not part of make: the
# committed file names the layout it came from, which was the 1.3 flow's with
# the 1.0 table.
LP_RC_FIT_DIR ?= $(LP_DIR)/rc_clock_fit

lp-rc-clock-fit:
	$(LP_CHECK_MAKE) rc-extract rc-estimate RC_DIR=$(LP_RC_FIT_DIR) $(LP_RC_ARGS) \
	  RC_CONFIG='$(LP_CONFIG) flow/config.mk'
	python3 $(LP_SCRIPTS)/fit_clock_rc.py $(LP_RC_FIT_DIR)/work/nets.tsv $(LP_RC_FIT_DIR)/work/nets_estimate.tsv \
	  --table flow/rc/fitted_rc.tcl --source $(LP_RESULTS)/6_final.def \
	  --out $(LP_SCRIPTS)/clock_rc_scale.tcl --report $(LP_RC_FIT_DIR)/clock_fit.rpt

# Layer values of the 1.3 flow (eco/low_power/fitted_rc.tcl), fitted on the
# extraction of the 1.3 layout as it stands, by least squares of each net's
# error over the square root of its extracted value. Not part of make: the
# committed table names the layout it came from, and a layout made with it
# would give another table.
lp-rc-fit:
	$(LP_CHECK_MAKE) rc-extract rc-estimate RC_DIR=$(LP_RC_FIT_DIR) $(LP_RC_ARGS) \
	  RC_CONFIG='$(LP_CONFIG) flow/config.mk'
	python3 flow/rc/fit_rc.py $(LP_RC_FIT_DIR)/work/nets.tsv $(LP_RC_FIT_DIR)/work/nets_estimate.tsv \
	  --platform-rc $(ASAP7_PLATFORM)/setRC.tcl --source $(LP_RESULTS)/6_final.def --error root \
	  --command "make lp-rc-fit" --table $(LP_SCRIPTS)/fitted_rc.tcl --report $(LP_RC_FIT_DIR)/fit.rpt

lp-abstract-check:
	$(LP_CHECK_MAKE) abstract-check ABSTRACT_LEF=$(LP_FINAL)/guadiana_ioc.lef \
	  ABSTRACT_DEF=$(LP_FINAL)/guadiana_ioc.def ABSTRACT_GDS=$(LP_FINAL)/guadiana_ioc.gds

# Abstract and models against the RTL, the layout and sign-off's timing
lp-views-check: lp-src
	$(LP_CHECK_MAKE) views-check VIEWS_DIR=$(LP_FINAL) VIEWS_MODELS=$(LP_MODELS_DIR) \
	  VIEWS_SIGNOFF=$(LP_SIGNOFF_DIR) VIEWS_RTL=$(LP_SRC)/rtl/guadiana_ioc.sv

lp-mode-hold:
	$(LP_CHECK_MAKE) mode-hold SCAN_ENABLE_SIGNOFF=$(LP_SIGNOFF_DIR)

# Every check on the 1.3 layout after the models, as make signoff runs them
# on 1.2. All of them run even when one fails, and the target fails if any
# did. The equivalence runs of tools/low_power.mk, read earlier, go first.
LP_OWN_CHECKS += lp-reset-x-check lp-scan-check lp-scan-enable-check lp-slvt-check lp-pnr-check \
  lp-stage-margins lp-rc-correlate lp-abstract-check lp-views-check lp-mode-hold

lp-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory lp-models || { echo "lp-own-checks: lp-models failed"; status=1; }; \
	$(MAKE) --no-print-directory lp-run-checks || status=1; \
	exit $$status

# A check with a row in signoff/pending, keyed by its target's name, runs and
# prints all the same. Its failure leaves the result open, as sign-off does
# with its own rows, only where the check wrote its verdict file
# (LP_VERDICTS, TARGET:FILE) and that file holds the line "result FAIL"; a
# check that stops without that verdict fails. A listed check that passes
# fails too, since its row must then go.
PENDING_FILE ?= signoff/pending
LP_VERDICTS = lp-rc-correlate:$(LP_RC_DIR)/work/correlation.txt lp-stage-margins:$(LP_CHECK_DIR)/stage_margins.verdict

lp-run-checks:
	@status=0; open=""; \
	for check in $(LP_OWN_CHECKS); do \
	  listed=$$(awk -v key=$$check '$$1 == key { $$1 = ""; sub(/^ +/, ""); print }' $(PENDING_FILE) 2>/dev/null); \
	  verdict=$$(printf '%s\n' $(LP_VERDICTS) | awk -F: -v key=$$check '$$1 == key { print $$2 }'); \
	  if [ -n "$$verdict" ]; then rm -f "$$verdict"; fi; \
	  if $(MAKE) --no-print-directory $$check; then \
	    if [ -n "$$listed" ]; then echo "lp-own-checks: $$check passed, but $(PENDING_FILE) lists it: remove its row"; status=1; fi; \
	  elif [ -n "$$listed" ] && [ -n "$$verdict" ] && grep -q -x -F "result FAIL" "$$verdict" 2>/dev/null; then \
	    echo "lp-own-checks: $$check failed, pending: $$listed"; open="$$open $$check"; \
	  elif [ -n "$$listed" ]; then \
	    echo "lp-own-checks: $$check failed without the verdict \"result FAIL\" in $${verdict:-a verdict file}, so its row in $(PENDING_FILE) does not cover it"; status=1; \
	  else \
	    echo "lp-own-checks: $$check failed"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ] && [ -n "$$open" ]; then echo "lp-own-checks: OPEN, every failure is pending:$$open"; fi; \
	if [ $$status -eq 0 ] && [ -z "$$open" ]; then echo "lp-own-checks: PASS"; fi; \
	exit $$status

# Hand-off package of 1.3, and its check
# The manifest names the command given, not the inner make.
LP_HANDOFF = HANDOFF_DIR=$(LP_HANDOFF_DIR) HANDOFF_LAYOUT='$(LP_LAYOUT)' $(LP_MODELS)

lp-handoff:
	$(MAKE) --no-print-directory handoff $(LP_HANDOFF) HANDOFF_COMMAND='make $(MAKECMDGOALS) $(MAKEOVERRIDES)'

lp-handoff-check: lp-src
	$(LP_CHECK_MAKE) handoff-check HANDOFF_DIR=$(LP_HANDOFF_DIR) VIEWS_SIGNOFF=$(LP_SIGNOFF_DIR) \
	  VIEWS_RTL=$(LP_SRC)/rtl/guadiana_ioc.sv

# The 1.3 manifest into the run records, at release
lp-handoff-record: lp-handoff-check
	cp $(LP_HANDOFF_DIR)/manifest.tsv runs/handoff_manifest.tsv
