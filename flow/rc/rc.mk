# Per-layer RC fitted to OpenRCX, and the global-route correlation

RC_DIR     ?= build/rcfit
RC_THREADS ?= 3
RC_WORK    ?= $(RC_DIR)/work
RC_TABLE   ?= flow/rc/fitted_rc.tcl

# Routed block, and the clock-tree database and guides of the same run
RC_DEF        ?= $(PNR_RESULTS)/6_final.def
RC_CTS_ODB    ?= $(PNR_RESULTS)/4_cts.odb
RC_CTS_SDC    ?= $(PNR_RESULTS)/4_cts.sdc
RC_FLOW_GUIDE ?= $(PNR_RESULTS)/route.guide

# Flow settings of the run whose global route is repeated, and the make
# command that reads them
RC_CONFIG    ?= flow/config.mk
RC_FLOW_MAKE ?= $(PNR_MAKE)

RC_MAKE = $(RC_FLOW_MAKE) -f $(CURDIR)/flow/rc/orfs_rc.mk WORK_HOME=$(abspath $(RC_DIR))/orfs \
  NUM_CORES=$(RC_THREADS) RC_THREADS=$(RC_THREADS) RC_WORK=$(abspath $(RC_WORK))

.PHONY: rc-extract rc-global-route rc-estimate rc-fit rc-correlate

# SPEF and net table of the routed block
rc-extract:
	$(PNR_STAGE) $(RC_WORK)/extract.sum $(RC_DEF) flow/rc/extract.tcl -- \
	  $(RC_MAKE) rc-do-extract RC_DEF=$(abspath $(RC_DEF))

# The flow's global-route stage once more, saving the routes that the flow
# keeps only in memory
rc-global-route:
	$(PNR_STAGE) $(RC_WORK)/global_route.sum $(RC_CTS_ODB) $(RC_CTS_SDC) $(RC_FLOW_GUIDE) \
	  $(RC_CONFIG) flow/rc/save_routes.tcl -- \
	  $(RC_MAKE) rc-do-global-route RC_CTS_ODB=$(abspath $(RC_CTS_ODB)) \
	    RC_CTS_SDC=$(abspath $(RC_CTS_SDC)) RC_FLOW_GUIDE=$(abspath $(RC_FLOW_GUIDE))

# Each net's wire as the estimate counts it
rc-estimate: rc-global-route
	$(PNR_STAGE) $(RC_WORK)/estimate.sum $(RC_WORK)/global_route.sum flow/rc/estimate_lengths.tcl -- \
	  $(RC_MAKE) rc-do-estimate

rc-fit: rc-extract rc-estimate
	python3 flow/rc/fit_rc.py $(RC_WORK)/nets.tsv $(RC_WORK)/nets_estimate.tsv \
	  --platform-rc $(ASAP7_PLATFORM)/setRC.tcl --source $(RC_DEF) --table $(RC_TABLE) \
	  --report $(RC_WORK)/fit.rpt

rc-correlate: rc-extract rc-global-route
	$(RC_MAKE) rc-do-correlate RC_TABLE=$(abspath $(RC_TABLE))
