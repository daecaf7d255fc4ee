# Tool paths and the rules that run them; include after flow/tech/tech.mk

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 3

TOP := guadiana_ioc
XLAT_ENTRIES ?=
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MACROS := fakeram7_128x64 fakeram_256x128
SRAM_LIBERTY := $(foreach macro,$(SRAM_MACROS),$(ASAP7_PLATFORM)/lib/NLDM/$(macro).lib)
SRAM_LEF := $(foreach macro,$(SRAM_MACROS),$(ASAP7_PLATFORM)/lef/$(macro).lef)

.PHONY: synth eq FORCE

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_KEEP_HIERARCHY ?= 0
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl $(DESIGN_FILES) $(TECH_DIR)/dont_use.txt \
  $(TECH_LIBERTY) $(SRAM_LIBERTY) $(SRAM_LEF) $(ASAP7_PLATFORM)/setRC.tcl \
  $(wildcard $(ASAP7_PLATFORM)/lef/asap7_tech_1x_*.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef)

# The sum file changes only with the inputs' content and the settings, so dates never force a rerun.
$(SYNTH_DIR)/inputs.sha256: $(TECH_DIR)/tech.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) && $(GATESYN) --version && \
	   echo "XLAT_ENTRIES=$(XLAT_ENTRIES) SYNTH_KEEP_HIERARCHY=$(SYNTH_KEEP_HIERARCHY) THREADS=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_FILES="$(DESIGN_FILES)" SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE=$(TECH_DIR)/dont_use.txt SYNTH_KEEP_HIERARCHY=$(SYNTH_KEEP_HIERARCHY) \
	XLAT_ENTRIES=$(XLAT_ENTRIES) ASAP7_PLATFORM=$(ASAP7_PLATFORM) \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@# Synthesis only warns about a constraint it can't apply, so the rule fails on it instead.
	@if grep '^Warning: \[SDC-' $(SYNTH_DIR)/synth.log | grep -v ' tools/synth.tcl:'; then \
	  echo "synth: a constraint could not be applied"; rm -f $@; exit 1; fi
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@awk '$$3 ~ /_ASAP7_75t_/ { total += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	  END { if (total) printf "SLVT share: %d of %d cells (%.1f%%)\n", slvt, total, 100 * slvt / total }' \
	  $(SYNTH_DIR)/reports/cells_flat.txt | tee $(SYNTH_DIR)/reports/vt.txt

synth: $(SYNTH_DIR)/$(TOP).v

# Equivalence of the last netlist of the flow with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs in in/. Scan is compared in functional mode, so scan_out comes off both designs.
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR ?= $(SYNTH_DIR)/eq

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/guadiana_ioc.eq.yaml tools/remove_outputs.py $(EQ_NETLIST) $(DESIGN_FILES) \
	     $(TECH_LIBERTY) $(SRAM_LIBERTY) && find $(EQ_STAGES) -type f | sort | xargs sha256sum && \
	   $(GATESYN) --version && $(EQCHECK) --version && echo "XLAT_ENTRIES=$(XLAT_ENTRIES) THREADS=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQ_DIR)/equivalent: $(EQ_DIR)/inputs.sha256
	rm -rf $@ $(EQ_DIR)/in $(EQ_DIR)/job.yaml $(EQ_DIR)/report.json $(EQ_DIR)/eqcheck.log
	mkdir -p $(EQ_DIR)/in/lib
	cp $(TECH_LIBERTY) $(SRAM_LIBERTY) $(EQ_DIR)/in/lib/
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(TECH_LIBERTY) $(SRAM_LIBERTY)) $(if $(XLAT_ENTRIES),-G XLAT_ENTRIES=$(XLAT_ENTRIES)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(DESIGN_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/remove_outputs.py --top $(TOP) --port scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp tools/guadiana_ioc.eq.yaml $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; \
	  if [ $$status -ne 0 ]; then echo "eq: exit $$status, not proved equivalent"; exit 1; fi
	echo "$(EQ_NETLIST)" > $@

eq: $(EQ_DIR)/equivalent

include tools/mutant_proof.mk
