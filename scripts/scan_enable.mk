# Scan enable tree of the shift mode on sign-off's extraction; include after scripts/checks.mk

SCAN_ENABLE_SIGNOFF ?= $(WAY_SIGNOFF_DIR)
SCAN_ENABLE_SDC     ?= constraints/shift.sdc
SCAN_ENABLE_CHECK = python3 scripts/scan_enable_check.py --signoff $(SCAN_ENABLE_SIGNOFF) --platform $(ASAP7_PLATFORM)

.PHONY: scan-enable-check scan-enable-check-damaged

scan-enable-check:
	$(SCAN_ENABLE_CHECK) --sdc $(SCAN_ENABLE_SDC) --out $(CHECK_DIR)/scan_enable

# The same check with the settle bound cut to 400 ps, which the tree's
# insertion of about 500 ps can't meet. It passes only when the check fails
# on the bound and on nothing else.
scan-enable-check-damaged:
	@mkdir -p $(CHECK_DIR)/scan_enable_damaged
	@sed 's/^set_max_delay 1000 -ignore_clock_latency -from \[get_ports scan_en\]$$/set_max_delay 400 -ignore_clock_latency -from [get_ports scan_en]/' \
	  $(SCAN_ENABLE_SDC) > $(CHECK_DIR)/scan_enable_damaged/shift.sdc
	@! cmp -s $(SCAN_ENABLE_SDC) $(CHECK_DIR)/scan_enable_damaged/shift.sdc \
	  || { echo "scan-enable-check-damaged: FAIL (the bound was not found in $(SCAN_ENABLE_SDC))"; exit 1; }
	@$(SCAN_ENABLE_CHECK) --sdc $(CHECK_DIR)/scan_enable_damaged/shift.sdc --out $(CHECK_DIR)/scan_enable_damaged \
	  > $(CHECK_DIR)/scan_enable_damaged/check.log; status=$$?; cat $(CHECK_DIR)/scan_enable_damaged/check.log; \
	  findings=$$(grep -c '^FAIL ' $(CHECK_DIR)/scan_enable_damaged/check.log); \
	  bound=$$(grep -c '^FAIL [A-Z]*: .* SE pins miss the settle bound' $(CHECK_DIR)/scan_enable_damaged/check.log); \
	  if [ $$status -eq 1 ] && [ $$bound -ge 1 ] && [ $$findings -eq $$bound ]; then \
	    echo "scan-enable-check-damaged: PASS (the check failed on the settle bound alone)"; \
	  else \
	    echo "scan-enable-check-damaged: FAIL (exit $$status, $$findings findings, $$bound on the bound)"; exit 1; \
	  fi
