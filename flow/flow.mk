# Flow stages from the netlist to GDS, for the top Makefile
#
# Each stage runs again only when the content of its inputs changes, and
# starts from the database of the stage before it.

include tools/pnr.mk

PNR_DIR     ?= build/pnr
PNR_NETLIST ?= build/synth/guadiana_ioc.v
PNR_SDC     ?= constraints/flow.sdc
TECH_DIR    ?= build/tech
PNR_THREADS ?= 8

PNR_RESULTS = $(PNR_DIR)/results/asap7/guadiana_ioc/base
PNR_REPORTS = $(PNR_DIR)/reports/asap7/guadiana_ioc/base
PNR_STAGE   = flow/stage.sh
PNR_SCRIPTS = flow/scripts

PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/orfs.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(abspath $(PNR_DIR)) TECH_DIR=$(abspath $(TECH_DIR)) \
  PNR_NETLIST=$(abspath $(PNR_NETLIST)) PNR_SDC=$(abspath $(PNR_SDC)) \
  NUM_CORES=$(PNR_THREADS) OPENROAD_EXE=$(PNR_EXE)

.PHONY: pnr-synth pnr-floorplan pnr-global-place pnr-place pnr-gate pnr-ci pnr-cts pnr-grt pnr-route pnr-final
.PHONY: pnr-eco pnr-views pnr-margins pnr-picture pnr-image pnr-ir pnr-check

# Netlist and constraints into the first database
pnr-synth: $(PNR_NETLIST) $(TECH_DIR)/tech.mk
	$(PNR_STAGE) $(PNR_RESULTS)/1_synth.sum \
	  $(PNR_NETLIST) $(PNR_SDC) flow/config.mk@Floorplan $(TECH_DIR)/tech.mk -- \
	  $(PNR_MAKE) guadiana-synth

# Outline, scan flops, SRAMs, taps and grid
pnr-floorplan: pnr-synth
	$(PNR_STAGE) $(PNR_RESULTS)/2_floorplan.sum \
	  $(PNR_RESULTS)/1_synth.odb $(PNR_RESULTS)/1_synth.sdc flow/config.mk@Placement \
	  $(PNR_SCRIPTS)/scan_swap.tcl $(PNR_SCRIPTS)/banks.tcl $(PNR_SCRIPTS)/macro_place.tcl \
	  $(PNR_SCRIPTS)/pdn.tcl $(PNR_SCRIPTS)/floorplan_def.tcl -- \
	  $(PNR_MAKE) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# First placement, scan stitching, pins and timing-driven placement
pnr-global-place: pnr-floorplan
	$(PNR_STAGE) $(PNR_RESULTS)/3_3_place_gp.sum \
	  $(PNR_RESULTS)/2_floorplan.odb $(PNR_RESULTS)/2_floorplan.sdc flow/config.mk@Repair \
	  $(PNR_SCRIPTS)/scan_stitch.tcl $(PNR_SCRIPTS)/banks.tcl $(PNR_SCRIPTS)/pins.tcl \
	  $(PNR_SCRIPTS)/global_place_def.tcl -- \
	  $(PNR_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Port buffers, design repair, legal placement and setup repair
pnr-place: pnr-global-place
	$(PNR_STAGE) $(PNR_RESULTS)/3_place.sum \
	  $(PNR_RESULTS)/3_3_place_gp.odb $(PNR_RESULTS)/2_floorplan.sdc flow/config.mk@Reports \
	  $(PNR_SCRIPTS)/place_repair.tcl -- \
	  $(PNR_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock trees, SRAMs on leaves of their own, repair at both corners
pnr-cts: pnr-place
	$(PNR_STAGE) $(PNR_RESULTS)/4_cts.sum \
	  $(PNR_RESULTS)/3_place.odb $(PNR_RESULTS)/3_place.sdc $(PNR_SDC) flow/config.mk@Routing \
	  tools/pnr.mk tools/pnr_repair.tcl \
	  $(PNR_SCRIPTS)/banks.tcl $(PNR_SCRIPTS)/clock_setup.tcl $(PNR_SCRIPTS)/clock_repair.tcl \
	  $(PNR_SCRIPTS)/clock_report.tcl $(PNR_SCRIPTS)/stage_report.tcl $(PNR_SCRIPTS)/scan_reorder.tcl -- \
	  $(PNR_MAKE) do-4_1_cts do-4_cts

# Global route and repair on its parasitics
pnr-grt: pnr-cts
	$(PNR_STAGE) $(PNR_RESULTS)/5_1_grt.sum \
	  $(PNR_RESULTS)/4_cts.odb $(PNR_RESULTS)/4_cts.sdc flow/config.mk@Finishing tools/pnr.mk \
	  tools/pnr_repair.tcl $(PNR_SCRIPTS)/global_route_setup.tcl $(PNR_SCRIPTS)/global_route_report.tcl \
	  $(PNR_SCRIPTS)/clock_report.tcl $(PNR_SCRIPTS)/stage_report.tcl -- \
	  $(PNR_MAKE) do-5_1_grt

# Detailed route, antennas and filler cells
pnr-route: pnr-grt
	$(PNR_STAGE) $(PNR_RESULTS)/5_route.sum \
	  $(PNR_RESULTS)/5_1_grt.odb $(PNR_RESULTS)/5_1_grt.sdc flow/config.mk@Finishing \
	  $(PNR_SCRIPTS)/route_entry.tcl $(PNR_SCRIPTS)/detail_route_def.tcl -- \
	  $(PNR_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, extraction, reports and the GDS merge of the routed block
pnr-final: pnr-route
	$(PNR_STAGE) $(PNR_RESULTS)/6_final.sum \
	  $(PNR_RESULTS)/5_route.odb $(PNR_RESULTS)/5_route.sdc flow/config.mk@ECO \
	  $(PNR_SCRIPTS)/finish.tcl $(PNR_SCRIPTS)/clock_report.tcl $(PNR_SCRIPTS)/stage_report.tcl -- \
	  $(PNR_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO round on the routed block, then the hand-off views and GDS into
# PNR_DIR/final. The round extracts the layout itself. A second round on
# sign-off's parasitics of 6_final is asked for with ECO_SPEF_DIR (for example
# build/signoff/guadiana_ioc/parasitics). It is never taken by default, so a
# make handoff after make signoff packs the layout that sign-off read.
ECO_SPEF_DIR ?=
pnr-eco: pnr-final
	$(PNR_STAGE) $(PNR_DIR)/final/guadiana_ioc.sum \
	  $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.sdc flow/config.mk flow/orfs.mk \
	  $(PNR_SCRIPTS)/eco.tcl $(PNR_SCRIPTS)/gds_write.py tools/pnr.mk tools/pnr_repair.tcl \
	  $(PNR_SCRIPTS)/stage_report.tcl $(PNR_SCRIPTS)/clock_report.tcl \
	  $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef) -- \
	  $(PNR_MAKE) guadiana-eco guadiana-eco-gds $(if $(ECO_SPEF_DIR),ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)))

# LEF abstract and a Liberty model per corner of the ECO result, into
# PNR_DIR/final beside its DEF and SPEF
pnr-views: pnr-eco
	$(PNR_STAGE) $(PNR_DIR)/final/views.sum \
	  $(PNR_RESULTS)/7_eco.odb $(PNR_DIR)/final/guadiana_ioc.slow.spef $(PNR_DIR)/final/guadiana_ioc.fast.spef \
	  constraints/func.sdc flow/config.mk flow/orfs.mk $(PNR_SCRIPTS)/views.tcl $(PNR_SCRIPTS)/liberty_derate.py -- \
	  $(PNR_MAKE) guadiana-views VIEWS_SDC=$(abspath constraints/func.sdc)

# Setup margin at each checkpoint, against the specification's Timing budget,
# and sign-off's slack where MARGIN_SIGNOFF names the report of a run
STAGE_MARGINS = 3_place:80 4_cts:50 5_1_grt:25 6_final:0
MARGIN_SIGNOFF ?=
pnr-margins:
	tclsh scripts/stage_margins.tcl $(PNR_REPORTS) runs/stage_margins.rst $(STAGE_MARGINS) \
	  $(if $(MARGIN_SIGNOFF),signoff:$(MARGIN_SIGNOFF))

# Pictures of the last run for the documents, into the reports and doc/
# They have no prerequisites on purpose. Bringing pnr-eco up to date after
# sign-off would take in sign-off's parasitics and redo the ECO round, and the
# pictures would no longer show the layout that sign-off read.
# At 1,600 pixels the picture of the routed block of ffa9aa3 took 1.89 MB,
# most of it the cells' outlines and the clock wires.
PICTURE_THREADS   = 2
PICTURE_WIDTH     = 2000
LAYOUT_WIDTH      = 1600
PICTURE_MAX_BYTES = 2097152
PICTURE_MAKE = $(PNR_MAKE) NUM_CORES=$(PICTURE_THREADS)
PICTURE_SIZE = python3 -c 'import sys, os; size = os.path.getsize(sys.argv[1]); \
  sys.exit(f"{sys.argv[1]} is {size} bytes, over {sys.argv[2]}" if size > int(sys.argv[2]) else 0)'

.PHONY: pnr-pictures pnr-picture-units pnr-picture-congestion
pnr-pictures: pnr-picture pnr-picture-units pnr-picture-congestion

# Released layout, the port isolation ECO on the routed block: SRAMs, cells
# and clock wires
PICTURE_DEF ?= $(ECO_FINAL)/guadiana_ioc.def
pnr-picture:
	$(PICTURE_MAKE) guadiana-picture IMAGE_DEF=$(abspath $(PICTURE_DEF)) \
	  IMAGE_FILE=$(abspath $(PNR_REPORTS)/layout.png) PICTURE_WIDTH=$(LAYOUT_WIDTH)
	$(PICTURE_SIZE) $(PNR_REPORTS)/layout.png $(PICTURE_MAX_BYTES)
	cp $(PNR_REPORTS)/layout.png doc/layout.png

# Placement after the ECO round coloured by unit, figures in picture_units.rpt
pnr-picture-units:
	$(PICTURE_MAKE) guadiana-picture-units PICTURE_DB=$(abspath $(PNR_RESULTS)/7_eco.odb) \
	  PICTURE_FILE=$(abspath $(PNR_REPORTS)/placement_units.png) PICTURE_WIDTH=$(PICTURE_WIDTH)
	$(PICTURE_SIZE) $(PNR_REPORTS)/placement_units.png $(PICTURE_MAX_BYTES)
	cp $(PNR_REPORTS)/placement_units.png doc/placement_units.png

# Global-route usage per gcell, figures in picture_congestion.rpt
pnr-picture-congestion:
	$(PICTURE_MAKE) guadiana-picture-congestion PICTURE_DB=$(abspath $(PNR_RESULTS)/5_1_grt.odb) \
	  PICTURE_FILE=$(abspath $(PNR_REPORTS)/congestion.png) PICTURE_WIDTH=$(PICTURE_WIDTH)
	$(PICTURE_SIZE) $(PNR_REPORTS)/congestion.png $(PICTURE_MAX_BYTES)
	cp $(PNR_REPORTS)/congestion.png doc/congestion.png

# What CI runs of the flow: placement, then the gate and the floorplan check
pnr-ci: pnr-place
	$(MAKE) --no-print-directory pnr-gate pnr-check

# Constraints, SRAMs and supply pins on the placed block, or on GATE_DEF
# with GATE_SDC
GATE_DEF ?= $(PNR_RESULTS)/3_place.def
GATE_SDC ?= $(PNR_SDC)
pnr-gate:
	$(PNR_MAKE) guadiana-gate GATE_DEF=$(abspath $(GATE_DEF)) GATE_SDC=$(abspath $(GATE_SDC))

# Picture of a stage DEF (2_floorplan, 3_3_place_gp or 3_place)
IMAGE_STAGE ?= 3_place
pnr-image:
	$(PNR_STAGE) $(PNR_REPORTS)/$(IMAGE_STAGE).png.sum \
	  $(PNR_RESULTS)/$(IMAGE_STAGE).def $(PNR_SCRIPTS)/image.tcl -- \
	  $(PNR_MAKE) guadiana-image IMAGE_DEF=$(abspath $(PNR_RESULTS)/$(IMAGE_STAGE).def) \
	    IMAGE_FILE=$(abspath $(PNR_REPORTS)/$(IMAGE_STAGE).png)

# Floorplan and scan targets on the placed design, or on CHECK_DEF
CHECK_DEF ?= $(PNR_RESULTS)/3_place.def
pnr-check:
	$(PNR_MAKE) guadiana-check CHECK_DEF=$(abspath $(CHECK_DEF))

# Static drop on the placed block
pnr-ir:
	$(PNR_STAGE) $(PNR_REPORTS)/3_place_ir.sum \
	  $(PNR_RESULTS)/3_place.odb $(PNR_SCRIPTS)/ir_drop.tcl $(PNR_SCRIPTS)/layer_rc.tcl -- \
	  $(PNR_MAKE) guadiana-ir
