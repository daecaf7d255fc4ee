# Clock and port timing tables of the integration notes; include after scripts/handoff.mk

PORT_TIMING_MODELS  ?= $(MODELS_DIR)
PORT_TIMING_SIGNOFF ?= $(WAY_SIGNOFF_DIR)
PORT_TIMING_DIR     ?= build/checks/port_timing

.PHONY: port-timing

# One session per model and one per corner on sign-off's database, each on
# one thread
port-timing:
	$(if $(PORT_TIMING_MODELS),,$(error PORT_TIMING_MODELS names no folder of timing models))
	python3 scripts/port_timing.py --models $(PORT_TIMING_MODELS) --signoff $(PORT_TIMING_SIGNOFF) \
	  --rtl rtl/guadiana_ioc.sv --sdc constraints/func.sdc --platform $(ASAP7_PLATFORM) --out $(PORT_TIMING_DIR)
