# Release 1.3 layout, the 1.0 flow with the macro clock gates; include after eco/low_power.mk
#
# Each stage runs again only when the content of its inputs changes, as in
# flow/flow.mk, and its inputs are the 1.0 files it reads as well as its own.

LP_PNR_DIR     ?= $(LP_DIR)/pnr
LP_PNR_NETLIST  = $(LP_SYNTH_DIR)/guadiana_ioc.v
LP_PNR_SDC      = constraints/flow_low_power.sdc
LP_PNR_THREADS ?= $(PNR_THREADS)
LP_CONFIG       = eco/low_power/config.mk
LP_SCRIPTS      = eco/low_power

# Wire parasitics of the estimates
# The flow takes a table fitted on its own layout, by least squares of each
# net's error over the square root of its extracted value
# (eco/low_power/fitted_rc.tcl, written by make lp-rc-fit), in every stage
# that estimates. LP_CLOCK_RC=1 runs the third
# attempt at the RC correlation of release 1.3 instead, the 1.0 table with
# clock nets priced apart in the global-route estimate
# (eco/low_power/clock_rc.tcl): it left the correlation further off on the
# layout it gave, so it is not the flow's setting (runs/low_power_rc.rst).
# Give such a run an LP_PNR_DIR of its own.
LP_CLOCK_RC ?= 0
LP_RC_TABLE = $(if $(filter 1,$(LP_CLOCK_RC)),$(LP_SCRIPTS)/clock_rc.tcl,$(LP_SCRIPTS)/fitted_rc.tcl)
LP_RC_FILES = $(if $(filter 1,$(LP_CLOCK_RC)),flow/rc/fitted_rc.tcl $(LP_SCRIPTS)/clock_rc.tcl $(LP_SCRIPTS)/clock_rc_scale.tcl,$(LP_SCRIPTS)/fitted_rc.tcl)

LP_RESULTS = $(LP_PNR_DIR)/results/asap7/guadiana_ioc/base
LP_REPORTS = $(LP_PNR_DIR)/reports/asap7/guadiana_ioc/base
LP_FINAL   = $(LP_PNR_DIR)/final

# Pin list of the 1.0 run, whose pins releases 1.1 and 1.2 kept
LP_PIN_PLACEMENT = $(PNR_RESULTS)/3_2_place_iop.tcl

LP_PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/orfs.mk \
  DESIGN_CONFIG=$(CURDIR)/$(LP_CONFIG) PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(abspath $(LP_PNR_DIR)) TECH_DIR=$(abspath $(TECH_DIR)) \
  PNR_NETLIST=$(abspath $(LP_PNR_NETLIST)) PNR_SDC=$(abspath $(LP_PNR_SDC)) \
  RELEASED_PIN_PLACEMENT=$(abspath $(LP_PIN_PLACEMENT)) \
  NUM_CORES=$(LP_PNR_THREADS) OPENROAD_EXE=$(PNR_EXE) LAYER_PARASITICS_FILE=$(abspath $(LP_RC_TABLE))

.PHONY: lp-pnr-synth lp-pnr-floorplan lp-pnr-global-place lp-pnr-place lp-pnr-cts lp-pnr-grt lp-pnr-route
.PHONY: lp-pnr-final lp-pnr-eco lp-pnr-views lp-pnr-gate lp-pnr-gate-damaged lp-pnr-check lp-pnr-check-damaged lp-pnr-pictures lp-pnr-margins

# Netlist and constraints into the first database
lp-pnr-synth: lp-synth $(TECH_DIR)/tech.mk
	$(PNR_STAGE) $(LP_RESULTS)/1_synth.sum \
	  $(LP_PNR_NETLIST) $(LP_PNR_SDC) $(PNR_SDC) /opt/signoff/sdc.tcl $(LP_CONFIG)@Placement \
	  flow/config.mk@Floorplan $(TECH_DIR)/tech.mk -- \
	  $(LP_PNR_MAKE) guadiana-synth

# Outline, scan flops, SRAMs, taps and grid
lp-pnr-floorplan: lp-pnr-synth
	$(PNR_STAGE) $(LP_RESULTS)/2_floorplan.sum \
	  $(LP_RESULTS)/1_synth.odb $(LP_RESULTS)/1_synth.sdc $(LP_CONFIG)@Placement flow/config.mk@Placement \
	  $(PNR_SCRIPTS)/scan_swap.tcl $(PNR_SCRIPTS)/banks.tcl $(PNR_SCRIPTS)/macro_place.tcl \
	  $(PNR_SCRIPTS)/pdn.tcl $(PNR_SCRIPTS)/floorplan_def.tcl -- \
	  $(LP_PNR_MAKE) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# First placement, scan stitching, the released pins and timing-driven placement
lp-pnr-global-place: lp-pnr-floorplan pnr-global-place
	$(PNR_STAGE) $(LP_RESULTS)/3_3_place_gp.sum \
	  $(LP_RESULTS)/2_floorplan.odb $(LP_RESULTS)/2_floorplan.sdc $(LP_CONFIG)@Repair flow/config.mk@Repair \
	  $(LP_PIN_PLACEMENT) $(LP_SCRIPTS)/pins.tcl $(LP_SCRIPTS)/pin_status.tcl \
	  $(PNR_SCRIPTS)/scan_stitch.tcl $(PNR_SCRIPTS)/banks.tcl $(PNR_SCRIPTS)/pins.tcl \
	  $(PNR_SCRIPTS)/global_place_def.tcl $(LP_RC_FILES) -- \
	  $(LP_PNR_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Port buffers, design repair, legal placement and setup repair
lp-pnr-place: lp-pnr-global-place
	$(PNR_STAGE) $(LP_RESULTS)/3_place.sum \
	  $(LP_RESULTS)/3_3_place_gp.odb $(LP_RESULTS)/2_floorplan.sdc $(LP_CONFIG)@Reports flow/config.mk@Reports \
	  eco/eco.mk $(LP_SCRIPTS)/port_buffers.tcl $(LP_SCRIPTS)/place_repair.tcl $(PNR_SCRIPTS)/place_repair.tcl \
	  $(LP_RC_FILES) -- \
	  $(LP_PNR_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock trees, the macro gates on leaves' parent nets, repair at both corners
lp-pnr-cts: lp-pnr-place
	$(PNR_STAGE) $(LP_RESULTS)/4_cts.sum \
	  $(LP_RESULTS)/3_place.odb $(LP_RESULTS)/3_place.sdc $(LP_PNR_SDC) $(PNR_SDC) /opt/signoff/sdc.tcl \
	  $(LP_CONFIG) flow/config.mk@Routing eco/eco.mk tools/pnr.mk tools/pnr_repair.tcl \
	  $(LP_SCRIPTS)/clock_setup.tcl $(LP_SCRIPTS)/clock_repair.tcl \
	  $(PNR_SCRIPTS)/banks.tcl $(PNR_SCRIPTS)/clock_repair.tcl \
	  $(PNR_SCRIPTS)/clock_report.tcl $(PNR_SCRIPTS)/stage_report.tcl $(PNR_SCRIPTS)/scan_reorder.tcl $(LP_RC_FILES) -- \
	  $(LP_PNR_MAKE) do-4_1_cts do-4_cts

# Global route and repair on its parasitics
lp-pnr-grt: lp-pnr-cts
	$(PNR_STAGE) $(LP_RESULTS)/5_1_grt.sum \
	  $(LP_RESULTS)/4_cts.odb $(LP_RESULTS)/4_cts.sdc $(LP_CONFIG) flow/config.mk@Finishing tools/pnr.mk \
	  tools/pnr_repair.tcl $(PNR_SCRIPTS)/global_route_setup.tcl $(PNR_SCRIPTS)/global_route_report.tcl \
	  $(PNR_SCRIPTS)/clock_report.tcl $(PNR_SCRIPTS)/stage_report.tcl $(LP_RC_FILES) -- \
	  $(LP_PNR_MAKE) do-5_1_grt

# Detailed route, antennas and filler cells
lp-pnr-route: lp-pnr-grt
	$(PNR_STAGE) $(LP_RESULTS)/5_route.sum \
	  $(LP_RESULTS)/5_1_grt.odb $(LP_RESULTS)/5_1_grt.sdc $(LP_CONFIG) flow/config.mk@Finishing \
	  $(PNR_SCRIPTS)/route_entry.tcl $(PNR_SCRIPTS)/detail_route_def.tcl -- \
	  $(LP_PNR_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, extraction, reports and the GDS merge of the routed block
lp-pnr-final: lp-pnr-route
	$(PNR_STAGE) $(LP_RESULTS)/6_final.sum \
	  $(LP_RESULTS)/5_route.odb $(LP_RESULTS)/5_route.sdc $(LP_CONFIG) flow/config.mk@ECO \
	  $(PNR_SCRIPTS)/finish.tcl $(PNR_SCRIPTS)/clock_report.tcl $(PNR_SCRIPTS)/stage_report.tcl -- \
	  $(LP_PNR_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO round on the routed block, then the hand-off views and GDS into
# LP_PNR_DIR/final, as pnr-eco does for 1.0
lp-pnr-eco: lp-pnr-final
	$(PNR_STAGE) $(LP_FINAL)/guadiana_ioc.sum \
	  $(LP_RESULTS)/6_final.odb $(LP_RESULTS)/6_final.sdc $(LP_CONFIG) flow/config.mk flow/orfs.mk \
	  $(PNR_SCRIPTS)/eco.tcl $(PNR_SCRIPTS)/gds_write.py tools/pnr.mk tools/pnr_repair.tcl \
	  $(PNR_SCRIPTS)/stage_report.tcl $(PNR_SCRIPTS)/clock_report.tcl $(LP_RC_FILES) -- \
	  $(LP_PNR_MAKE) guadiana-eco guadiana-eco-gds

# LEF abstract and a Liberty model per corner of the ECO result
lp-pnr-views: lp-pnr-eco
	$(PNR_STAGE) $(LP_FINAL)/views.sum \
	  $(LP_RESULTS)/7_eco.odb $(LP_FINAL)/guadiana_ioc.slow.spef $(LP_FINAL)/guadiana_ioc.fast.spef \
	  constraints/func.sdc $(LP_CONFIG) flow/config.mk flow/orfs.mk $(PNR_SCRIPTS)/views.tcl \
	  $(PNR_SCRIPTS)/liberty_derate.py -- \
	  $(LP_PNR_MAKE) guadiana-views VIEWS_SDC=$(abspath constraints/func.sdc)

# Placed-block gate of 1.0 (flow/scripts/placed_gate.tcl) on the 1.3 placed
# DEF, or on LP_GATE_DEF with LP_GATE_SDC. The constraints are the placement
# ones of 1.3, whose SRAM clock latencies name the macro pins by pattern.
LP_GATE_DEF ?= $(LP_RESULTS)/3_place.def
LP_GATE_SDC ?= $(LP_PNR_SDC)
lp-pnr-gate:
	$(LP_PNR_MAKE) guadiana-gate GATE_DEF=$(abspath $(LP_GATE_DEF)) GATE_SDC=$(abspath $(LP_GATE_SDC))

# The gate on two bad copies of its inputs. One is the placement constraints
# with one more SRAM clock latency, whose pattern is written with the
# hierarchy separators that the flat placed netlist no longer has. The other
# is the placed DEF with the VSS pin of the reg_clk port buffer, a cell that
# the 1.3 placement adds, left off its net. It passes only when each run
# fails on its own fault, with exactly one problem, and gives all four
# verdicts.
LP_GATE_DAMAGED_DIR     = $(LP_DIR)/gate_damaged
LP_GATE_DAMAGED_PATTERN = g_slice*/u_data_slice/g_group*/u_bank/u_sram/clk
LP_GATE_DAMAGED_PIN     = port_buffer_reg_clk/VSS

# Bad run: name, DEF, SDC, the item that must fail, its problem line
define lp-gate-damaged-run
@log=$(LP_GATE_DAMAGED_DIR)/$(1).log; \
	  $(LP_PNR_MAKE) guadiana-gate GATE_DEF=$(abspath $(2)) GATE_SDC=$(abspath $(3)) > $$log 2>&1; \
	  status=$$?; echo "== $(1)"; grep -E '^(PASS|FAIL) ' $$log; \
	  failed=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $$log | xargs); \
	  verdicts=$$(grep -c -E '^(PASS|FAIL) ' $$log); \
	  if [ $$status -ne 0 ] && [ "$$failed" = "$(4)" ] && [ $$verdicts -eq 4 ] \
	    && grep -q -x -F 'FAIL $(4): 1 problem(s)' $$log && grep -q -x -F '  $(5)' $$log; then \
	    echo "lp-pnr-gate-damaged: $(1) failed $(4) alone, on \"$(5)\""; \
	  else \
	    echo "lp-pnr-gate-damaged: FAIL (run $(1), exit $$status, $$verdicts verdicts, items failed: $${failed:-none})"; exit 1; \
	  fi
endef

lp-pnr-gate-damaged:
	@mkdir -p $(LP_GATE_DAMAGED_DIR)
	@{ cat $(LP_PNR_SDC); echo 'set_clock_latency 29 [get_pins {$(LP_GATE_DAMAGED_PATTERN)}]'; } \
	  > $(LP_GATE_DAMAGED_DIR)/hierarchical_latency.sdc
	@ASAP7_PLATFORM=$(ASAP7_PLATFORM) DAMAGE_DEF=$(LP_GATE_DEF) DAMAGE_PIN=$(LP_GATE_DAMAGED_PIN) \
	  DAMAGE_OUT=$(LP_GATE_DAMAGED_DIR)/loose_supply.def \
	  openroad -no_init -no_splash -exit -threads 1 $(LP_SCRIPTS)/supply_damage.tcl > $(LP_GATE_DAMAGED_DIR)/damage.log 2>&1 \
	  || { tail -5 $(LP_GATE_DAMAGED_DIR)/damage.log; echo "lp-pnr-gate-damaged: FAIL (the DEF copy could not be written)"; exit 1; }
	$(call lp-gate-damaged-run,hierarchical_latency,$(LP_GATE_DEF),$(LP_GATE_DAMAGED_DIR)/hierarchical_latency.sdc,constraint_names,get_pins $(LP_GATE_DAMAGED_PATTERN))
	$(call lp-gate-damaged-run,loose_supply,$(LP_GATE_DAMAGED_DIR)/loose_supply.def,$(LP_GATE_SDC),supply,$(LP_GATE_DAMAGED_PIN) is unconnected)
	@echo "lp-pnr-gate-damaged: PASS (both planted faults caught, each alone)"

# Layout check with the macro clock drivers, on the tree's DEF and the routed one
LP_CHECK_DEFS ?= $(LP_RESULTS)/4_cts.def $(LP_FINAL)/guadiana_ioc.def
lp-pnr-check:
	@status=0; \
	for def in $(abspath $(LP_CHECK_DEFS)); do \
	  echo "== $$def"; $(LP_PNR_MAKE) guadiana-check CHECK_DEF=$$def || status=1; \
	done; \
	exit $$status

# The same check on a copy of LP_DAMAGE_DEF where tag way 0's SRAM is clocked
# from a leaf buffer of its own, as in 1.0. It passes only when the macro
# clock item alone fails, on that SRAM alone.
LP_DAMAGE_DEF   ?= $(LP_RESULTS)/4_cts.def
LP_DAMAGED_DIR   = $(LP_DIR)/check_damaged
LP_DAMAGED_SRAM  = u_tag_path.g_way[0].u_bank.u_sram

lp-pnr-check-damaged:
	@mkdir -p $(LP_DAMAGED_DIR)
	@ASAP7_PLATFORM=$(ASAP7_PLATFORM) DAMAGE_DEF=$(LP_DAMAGE_DEF) DAMAGE_SRAM='$(LP_DAMAGED_SRAM)' \
	  DAMAGE_OUT=$(LP_DAMAGED_DIR)/damaged.def \
	  openroad -no_init -no_splash -exit -threads 1 $(LP_SCRIPTS)/clock_damage.tcl > $(LP_DAMAGED_DIR)/damage.log 2>&1 \
	  || { tail -5 $(LP_DAMAGED_DIR)/damage.log; echo "lp-pnr-check-damaged: FAIL (the copy could not be written)"; exit 1; }
	@log=$(LP_DAMAGED_DIR)/check.log; \
	  $(LP_PNR_MAKE) guadiana-check CHECK_DEF=$(abspath $(LP_DAMAGED_DIR)/damaged.def) > $$log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $$log; \
	  failed=$$(sed -n 's/^FAIL \([a-z_0-9]*\):.*/\1/p' $$log | xargs); \
	  if [ $$status -ne 0 ] && [ "$$failed" = "macro_clock_drivers" ] \
	    && grep -F -q 'FAIL macro_clock_drivers: 1 of 12 SRAM clock pins not on a gate of their own: $(LP_DAMAGED_SRAM) driven by ' $$log; then \
	    echo "lp-pnr-check-damaged: PASS (the check failed on $(LP_DAMAGED_SRAM) alone, as planted)"; \
	  else \
	    echo "lp-pnr-check-damaged: FAIL (exit $$status, items failed: $${failed:-none})"; exit 1; \
	  fi

# Placement by unit and global-route usage of LP_PICTURE_DB, into the reports
LP_PICTURE_DB ?= $(LP_RESULTS)/5_1_grt.odb
lp-pnr-pictures:
	$(LP_PNR_MAKE) NUM_CORES=$(PICTURE_THREADS) guadiana-picture-units PICTURE_DB=$(abspath $(LP_PICTURE_DB)) \
	  PICTURE_FILE=$(abspath $(LP_REPORTS)/placement_units.png) PICTURE_WIDTH=$(PICTURE_WIDTH)
	$(LP_PNR_MAKE) NUM_CORES=$(PICTURE_THREADS) guadiana-picture-congestion PICTURE_DB=$(abspath $(LP_PICTURE_DB)) \
	  PICTURE_FILE=$(abspath $(LP_REPORTS)/congestion.png) PICTURE_WIDTH=$(PICTURE_WIDTH)

# Setup margin at each checkpoint of this run, against the specification's
# Timing budget, into the run record that the 1.3 package carries, and
# sign-off's slack where MARGIN_SIGNOFF names the report of a run
lp-pnr-margins:
	tclsh scripts/stage_margins.tcl $(LP_REPORTS) runs/low_power_stage_margins.rst $(STAGE_MARGINS) \
	  $(if $(MARGIN_SIGNOFF),signoff:$(MARGIN_SIGNOFF))
