# Trial chip routed over the block's M7 stripes, outside CI

TRIAL_LEF     ?= $(PNR_DIR)/final/guadiana_ioc.lef
TRIAL_DIR     ?= build/m7_trial_route
TRIAL_THREADS ?= 4

# Feed-throughs: stripe (one on each track of TRIAL_STRIPE) or spread (three
# on every stripe)
TRIAL_FEEDS  ?= stripe
TRIAL_STRIPE ?= 33
# Tracks of TRIAL_STRIPE whose feed-throughs start as fixed straight wires
TRIAL_FIXED_TRACKS ?=

# Routing obstructions of the abstract: chip places them as chip-level
# obstructions at the block's position, block leaves them on the macro
TRIAL_OBSTRUCTIONS ?= chip
# Design-rule width of the chip-level M7 obstructions (um), empty for none
TRIAL_RULE_WIDTH   ?= 0.032
TRIAL_LAYERS       ?= M2-M8
TRIAL_GRT_ARGS     ?=
TRIAL_DRT_ARGS     ?=

# Four block pins on each edge: west, east, north, south
TRIAL_BLOCK_PINS = csr_wdata[25] core_clk csr_wdata[13] sd_req_vpn[18] \
                   scan_out[7] scan_en scan_out[16] scan_in[10] \
                   host_req_valid host_req_data[93] host_rsp_data[157] host_rsp_data[470] \
                   dev_req_valid dev_req_data[43] dev_req_data[206] dev_req_data[467]
TRIAL_MARGIN = 9.6

TRIAL_TECH_LEF = $(wildcard $(ASAP7_PLATFORM)/lef/asap7_tech_1x_*.lef)
TRIAL_RESERVE  = $(call config_setting,M7_RESERVED_TRACKS) $(call config_setting,M7_RESERVED_PERIOD)

TRIAL_ENV = TRIAL_THREADS=$(TRIAL_THREADS) TRIAL_RESULTS=$(TRIAL_DIR) ASAP7_PLATFORM=$(ASAP7_PLATFORM) \
  TRIAL_TECH_LEF=$(TRIAL_TECH_LEF) TRIAL_BLOCK_LEF=$(TRIAL_DIR)/block.lef TRIAL_BLOCK=guadiana_ioc \
  TRIAL_LAYERS=$(TRIAL_LAYERS)
TRIAL_RUN = flow/trial/run.sh $(TRIAL_DIR)/logs
TRIAL_PNR = $(PNR_EXE) -threads $(TRIAL_THREADS) -no_init -no_splash -exit

.PHONY: m7-trial m7-trial-abstract m7-trial-chip m7-trial-grt m7-trial-drt

# Abstract as the chip reads it
m7-trial-abstract:
	@test -f $(TRIAL_LEF) || { echo "m7-trial: no abstract $(TRIAL_LEF)"; exit 1; }
	$(PNR_STAGE) $(TRIAL_DIR)/0_abstract.sum $(TRIAL_LEF) $(TRIAL_TECH_LEF) flow/trial/abstract_split.py -- \
	  $(if $(filter chip,$(TRIAL_OBSTRUCTIONS)), \
	    python3 flow/trial/abstract_split.py --lef $(TRIAL_LEF) --tech $(TRIAL_TECH_LEF) \
	      --open $(TRIAL_DIR)/block.lef --obstructions $(TRIAL_DIR)/obstructions.txt, \
	    $(if $(filter block,$(TRIAL_OBSTRUCTIONS)), \
	      cp $(TRIAL_LEF) $(TRIAL_DIR)/block.lef, \
	      $(error TRIAL_OBSTRUCTIONS is $(TRIAL_OBSTRUCTIONS), not chip or block)))

# Die, block, pins and nets
m7-trial-chip: m7-trial-abstract
	@test "$(words $(TRIAL_RESERVE))" = 2 || { echo "m7-trial: no M7 reservation in flow/config.mk"; exit 1; }
	$(PNR_STAGE) $(TRIAL_DIR)/1_chip.sum \
	  $(TRIAL_DIR)/block.lef $(TRIAL_DIR)/0_abstract.sum $(TRIAL_TECH_LEF) \
	  $(ASAP7_PLATFORM)/openRoad/make_tracks.tcl flow/trial/chip.tcl flow/trial/run.sh -- \
	  $(TRIAL_RUN)/1_chip.log env $(TRIAL_ENV) \
	    TRIAL_OBSTRUCTIONS=$(if $(filter chip,$(TRIAL_OBSTRUCTIONS)),$(TRIAL_DIR)/obstructions.txt) \
	    'TRIAL_RULE_WIDTH=$(TRIAL_RULE_WIDTH)' \
	    TRIAL_MARGIN=$(TRIAL_MARGIN) TRIAL_FEEDS=$(TRIAL_FEEDS) TRIAL_STRIPE=$(TRIAL_STRIPE) 'TRIAL_FIXED_TRACKS=$(TRIAL_FIXED_TRACKS)' \
	    M7_RESERVED_TRACKS=$(word 1,$(TRIAL_RESERVE)) M7_RESERVED_PERIOD=$(word 2,$(TRIAL_RESERVE)) \
	    'TRIAL_BLOCK_PINS=$(strip $(TRIAL_BLOCK_PINS))' \
	    $(TRIAL_PNR) flow/trial/chip.tcl

m7-trial-grt: m7-trial-chip
	$(PNR_STAGE) $(TRIAL_DIR)/2_grt.sum \
	  $(TRIAL_DIR)/1_chip.def $(TRIAL_DIR)/block.lef flow/trial/grt.tcl flow/trial/run.sh -- \
	  $(TRIAL_RUN)/2_grt.log env $(TRIAL_ENV) 'TRIAL_GRT_ARGS=$(TRIAL_GRT_ARGS)' \
	    $(TRIAL_PNR) flow/trial/grt.tcl

m7-trial-drt: m7-trial-grt
	$(PNR_STAGE) $(TRIAL_DIR)/3_drt.sum \
	  $(TRIAL_DIR)/2_grt.def $(TRIAL_DIR)/2_grt.guide $(TRIAL_DIR)/block.lef flow/trial/drt.tcl flow/trial/run.sh -- \
	  $(TRIAL_RUN)/3_drt.log env $(TRIAL_ENV) 'TRIAL_DRT_ARGS=$(TRIAL_DRT_ARGS)' \
	    $(TRIAL_PNR) flow/trial/drt.tcl

# Report of the routed chip
# It is written in full also when the route fails, and the target then fails.
m7-trial: m7-trial-drt
	python3 flow/trial/report.py --def $(TRIAL_DIR)/3_drt.def --drc $(TRIAL_DIR)/3_drt_drc.rpt \
	  --tech-lef $(TRIAL_TECH_LEF) --block-lef $(TRIAL_DIR)/block.lef --reserve $(TRIAL_RESERVE) \
	  --title "$(TRIAL_FEEDS) feed-throughs, obstructions on $(TRIAL_OBSTRUCTIONS), $(TRIAL_LAYERS)" \
	  > $(TRIAL_DIR)/report.txt; status=$$?; cat $(TRIAL_DIR)/report.txt; exit $$status
