# Hand-off package of the routed block; include after flow/flow.mk and scripts/checks.mk

# The package is that of the low-power level of release 1.3 unless the
# variables name another level's files.
HANDOFF_DIR     ?= build/handoff
HANDOFF_FINAL   ?= $(LP_FINAL)
HANDOFF_SIGNOFF ?= $(LP_SIGNOFF_DIR)
HANDOFF_SIGNOFF_CONFIG ?= $(LP_SIGNOFF_CONFIG)
HANDOFF_MODELS  ?= $(LP_MODELS_DIR)
HANDOFF_MODELS_TARGET ?= lp-models
HANDOFF_MODES    = func shift
HANDOFF_COMMAND  = make $(MAKECMDGOALS) $(MAKEOVERRIDES)
# Files of the repository that the package takes in place of the 1.0 flow's
# (REPOSITORY_FILES in scripts/handoff_manifest.py), as PACKAGE_NAME:KIND:FILE:
# the 1.3 flow's own RC table, stage margins and RC correlation records
HANDOFF_REPOSITORY_FILES ?= flow/rc/fitted_rc.tcl:rc_table:eco/low_power/fitted_rc.tcl \
  flow/runs/stage_margins.rst:stage_margins:runs/low_power_stage_margins.rst \
  flow/runs/rc_correlation.rst:rc_correlation:runs/low_power_rc.rst

.PHONY: handoff handoff-models handoff-check handoff-compare handoff-record

# Timing models of both modes at every corner, on the layout and parasitics
# that sign-off read. Sign-off extracts the routed block once and times each
# corner on that file, so all three corners take their own copy of it.
MODELS_DIR  ?= build/models
MODELS_DB   ?= $(WAY_RESULTS)/9_way_disable.odb
MODELS_SPEF  = $(HANDOFF_SIGNOFF)/parasitics
MODELS_MAKE  = $(PNR_MAKE) -f $(CURDIR)/flow/models.mk
MODELS_LAYOUT ?= way-eco

handoff-models: $(MODELS_LAYOUT)
	$(PNR_STAGE) $(MODELS_DIR)/models.sum \
	  $(MODELS_DB) $(MODELS_SPEF)/SS.spef $(MODELS_SPEF)/TT.spef $(MODELS_SPEF)/FF.spef \
	  constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl flow/config.mk flow/models.mk \
	  $(PNR_SCRIPTS)/models.tcl $(PNR_SCRIPTS)/liberty_splice.py $(PNR_SCRIPTS)/liberty_derate.py -- \
	  $(MODELS_MAKE) guadiana-models MODELS_DIR=$(abspath $(MODELS_DIR)) MODEL_DB=$(abspath $(MODELS_DB)) \
	    MODEL_SPEF_SLOW=$(abspath $(MODELS_SPEF)/SS.spef) MODEL_SPEF_TYP=$(abspath $(MODELS_SPEF)/TT.spef) \
	    MODEL_SPEF_FAST=$(abspath $(MODELS_SPEF)/FF.spef)

# Package from the flow's final folder, sign-off's parasitics and the models
# on them, through the same stages as make signoff
# The folder is emptied first, so no file of an earlier package stays behind.
HANDOFF_LAYOUT ?= synth way-synth way-views way-final-check lp-synth lp-pnr-views

handoff: tech-check $(HANDOFF_LAYOUT) $(HANDOFF_MODELS_TARGET)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for mode in $(HANDOFF_MODES); do \
	  tclsh scripts/handoff_sdc.tcl constraints/$$mode.sdc $(HANDOFF_FINAL)/guadiana_ioc.v \
	    $(HANDOFF_DIR)/guadiana_ioc_$$mode.sdc || exit 1; \
	done
	python3 scripts/handoff_manifest.py --package $(HANDOFF_DIR) --final $(HANDOFF_FINAL) --models $(HANDOFF_MODELS) \
	  --tech $(TECH_DIR) \
	  --signoff $(HANDOFF_SIGNOFF) --signoff-config $(HANDOFF_SIGNOFF_CONFIG) \
	  --command "$(strip $(HANDOFF_COMMAND))" --threads "PNR_THREADS=$(PNR_THREADS) THREADS=$(THREADS)" \
	  $(foreach file,$(HANDOFF_REPOSITORY_FILES),--repository-file $(subst :, ,$(file)))

# Package against its manifest, its SDC read in OpenROAD, then the views check
# on the package's own copies
handoff-check:
	@status=0; \
	python3 scripts/check_handoff.py $(HANDOFF_DIR) --modes "$(HANDOFF_MODES)" \
	  --tech-lef $(wildcard $(ASAP7_PLATFORM)/lef/asap7_tech_1x_*.lef) || status=1; \
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(HANDOFF_DIR) VIEWS_MODELS=$(HANDOFF_DIR) \
	  VIEWS_SIGNOFF=$(HANDOFF_SIGNOFF) || status=1; \
	exit $$status

# Every file that differs between this package and HANDOFF_OTHER
HANDOFF_OTHER ?=
handoff-compare:
	$(if $(HANDOFF_OTHER),,$(error HANDOFF_OTHER names no package to compare with))
	python3 scripts/check_handoff.py $(HANDOFF_DIR) --against $(HANDOFF_OTHER)

# Manifest of a release package into the run records
handoff-record: handoff-check
	cp $(HANDOFF_DIR)/manifest.tsv runs/handoff_manifest.tsv
