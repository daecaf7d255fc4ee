# LEF abstract against the routed DEF and GDS; include after scripts/checks.mk

ABSTRACT_LEF ?= $(PNR_DIR)/final/guadiana_ioc.lef
ABSTRACT_DEF ?= $(PNR_DIR)/final/guadiana_ioc.def
ABSTRACT_GDS ?= $(PNR_DIR)/final/guadiana_ioc.gds
ABSTRACT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ABSTRACT_RUN = $(ABSTRACT_PYTHON) scripts/check_abstract.py
ABSTRACT_CHECK = $(ABSTRACT_RUN) check --top guadiana_ioc --def $(ABSTRACT_DEF) \
  --layer-map $(ASAP7_PLATFORM)/KLayout/asap7.lyt --supply-layer M9 \
  --tech-lef $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef --rule-width-layer M7

.PHONY: abstract-check abstract-check-damaged

abstract-check:
	$(ABSTRACT_CHECK) --lef $(ABSTRACT_LEF) --gds $(ABSTRACT_GDS)

# The check on bad copies of the abstract, and once without the GDS. Each
# case names the parts that must fail, and the target passes only when the
# check fails exactly those parts of every case.
ABSTRACT_DAMAGED = $(CHECK_DIR)/abstract_damaged
ABSTRACT_CASES = moved:signal_pins,gds_signal layer:signal_pins,gds_signal shrunk:supply_pins,gds_supply \
  dropped:supply_pins,gds_supply wider:outline no_width:obstruction_width cut:read no_gds:read

abstract-check-damaged:
	@rm -rf $(ABSTRACT_DAMAGED)
	@mkdir -p $(ABSTRACT_DAMAGED)
	@$(ABSTRACT_RUN) damage --top guadiana_ioc --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) --out $(ABSTRACT_DAMAGED) \
	  --move dev_req_valid --relayer core_clk M5 --shrink VDD --drop VSS --cut core_rst_n --no-rule-width M7 \
	  || { echo "abstract-check-damaged: FAIL (bad copies could not be written)"; exit 1; }
	@status=0; \
	for case in $(ABSTRACT_CASES); do \
	  name=$${case%%:*}; planted=$${case#*:}; lef=$(ABSTRACT_DAMAGED)/$$name.lef; gds=$(ABSTRACT_GDS); \
	  if [ $$name = no_gds ]; then lef=$(ABSTRACT_LEF); gds=$(ABSTRACT_DAMAGED)/no_gds.gds; fi; \
	  $(ABSTRACT_CHECK) --lef $$lef --gds $$gds > $(ABSTRACT_DAMAGED)/$$name.log; code=$$?; \
	  failed=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(ABSTRACT_DAMAGED)/$$name.log | paste -sd,); \
	  sed -n 's/^FAIL /  FAIL /p' $(ABSTRACT_DAMAGED)/$$name.log; \
	  if [ $$code -eq 1 ] && [ "$$failed" = "$$planted" ]; then \
	    echo "$$name: failed $$failed, as planted"; \
	  else \
	    echo "$$name: exit $$code, failed $${failed:-nothing}, planted $$planted"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "abstract-check-damaged: PASS (every case failed as planted)"; \
	else echo "abstract-check-damaged: FAIL"; exit 1; fi
