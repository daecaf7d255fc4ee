# Timing models on sign-off's parasitics, for the router's make run of the
# stock flow (see MODELS_MAKE in scripts/handoff.mk)
#
# Each mode and corner gets a model with propagated clocks and a second one
# with ideal clocks. The reset pins' arcs are taken from the second, because
# their only bound ignores clock latency (flow/scripts/liberty_splice.py).

MODEL_MODES   = func shift
MODEL_CORNERS = slow typ fast

# Ports without arcs
# scan_en changes only while core_clk and reg_clk are both stopped, and must be stable at the pin 1.0 ns
# before the next edge of either. The one pin serves two asynchronous domains, so no setup arc to either clock
# states that rule, and the models carry none. The pin and its capacitance stay.
# The func mode holds scan_en at 0, so its models must come out without arcs on it as well.
MODEL_NO_ARCS = scan_en

# Sign-off times the clock gates without their when conditions, because
# OpenSTA passes no clock edge through a gate whose test enable is held at 1
# in shift mode. The models read copies of the sequential libraries with the
# conditions taken out in the same way.
MODEL_LIB_DIR = $(MODELS_DIR)/lib
model_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(MODEL_LIB_DIR)/$(notdir $(lib)),$(lib)))

guadiana-models: export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)
guadiana-models:
	rm -rf $(MODELS_DIR)
	mkdir -p $(MODEL_LIB_DIR) $(MODELS_DIR)/logs $(MODELS_DIR)/ideal
	for lib in $(filter %.lib,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(TYP_LIB_FILES)); do \
	  case $$(basename $$lib) in *_SEQ_*) ;; *) continue ;; esac; \
	  sed 's/^\([[:space:]]*\)when : "(ENA) + (!ENA \* SE)";[[:space:]]*$$/\1/' $$lib > $(MODEL_LIB_DIR)/$$(basename $$lib); \
	  if grep -q 'when : "(ENA)' $(MODEL_LIB_DIR)/$$(basename $$lib); then echo "$$lib: a clock gate condition is left"; exit 1; fi; \
	done
	for mode in $(MODEL_MODES); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $(PROJECT_DIR)/constraints/$$mode.sdc > $(MODELS_DIR)/$$mode.sdc; \
	  ! grep -n 'set_driving_cell' $(MODELS_DIR)/$$mode.sdc || exit 1; \
	done
	for mode in $(MODEL_MODES); do \
	  for corner in $(MODEL_CORNERS); do \
	    name=$(DESIGN_NAME)$$([ $$mode = func ] || echo _$$mode)_$$corner; \
	    case $$corner in slow) libs="$(call model_libs,$(SLOW_LIB_FILES))"; spef=$(MODEL_SPEF_SLOW) ;; \
	      typ) libs="$(call model_libs,$(TYP_LIB_FILES))"; spef=$(MODEL_SPEF_TYP) ;; \
	      fast) libs="$(call model_libs,$(FAST_LIB_FILES))"; spef=$(MODEL_SPEF_FAST) ;; esac; \
	    for ideal in 0 1; do \
	      file=$(MODELS_DIR)/$$([ $$ideal = 0 ] || echo ideal/)$$name.lib; \
	      MODEL_LIBS="$$libs" MODEL_SPEF=$$spef MODEL_SDC=$(MODELS_DIR)/$$mode.sdc MODEL_LIBRARY=$$name \
	        MODEL_IDEAL_CLOCKS=$$ideal MODEL_FILE=$$file $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/scripts/models.tcl \
	        > $${file%.lib}.log 2>&1 || { tail -20 $${file%.lib}.log; exit 1; }; \
	    done; \
	    mv $(MODELS_DIR)/$$name.log $(MODELS_DIR)/logs/$$name.log; \
	    python3 $(PROJECT_DIR)/flow/scripts/liberty_splice.py $(MODELS_DIR)/$$name.lib $(MODELS_DIR)/ideal/$$name.lib \
	      --sdc $(MODELS_DIR)/$$mode.sdc --no-arcs $(MODEL_NO_ARCS) | tee -a $(MODELS_DIR)/logs/$$name.log; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	    python3 $(PROJECT_DIR)/flow/scripts/liberty_derate.py $(MODELS_DIR)/$$name.lib \
	      --sdc $(MODELS_DIR)/$$mode.sdc | tee -a $(MODELS_DIR)/logs/$$name.log; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  done; \
	done
