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

# Ten worst hold endpoints at FF in each mode, on sign-off's extraction
# With scan_en free, shift times the functional paths too, so its worst hold
# should be the same paths as in func.
MODE_HOLD_DIR = $(CHECK_DIR)/mode_hold

.PHONY: mode-hold
mode-hold:
	@mkdir -p $(MODE_HOLD_DIR)
	@for mode in func shift; do \
	  ASAP7_PLATFORM=$(ASAP7_PLATFORM) PATHS_SIGNOFF_DIR=$(SCAN_ENABLE_SIGNOFF) PATHS_SDC=constraints/$$mode.sdc \
	    PATHS_COUNT=10 PATHS_CORNER=FF PATHS_SIDE=min openroad -no_init -no_splash -threads 2 -exit \
	    scripts/worst_paths.tcl > $(MODE_HOLD_DIR)/$$mode.log 2>&1 || { tail -5 $(MODE_HOLD_DIR)/$$mode.log; exit 1; }; \
	  sed -n '/^slack_ps/,$$p' $(MODE_HOLD_DIR)/$$mode.log > $(MODE_HOLD_DIR)/$$mode.txt; \
	  test $$(wc -l < $(MODE_HOLD_DIR)/$$mode.txt) -eq 11 || { echo "mode-hold: $$mode has no ten paths"; exit 1; }; \
	  echo "== $$mode"; cat $(MODE_HOLD_DIR)/$$mode.txt; \
	done
