# Equivalence of release 1.3; include after eco/low_power.mk

LP_EQ_MACROS = $(foreach macro,$(SRAM_MACROS),$(macro)/clk/ce_in)
LP_EQ_GOLDEN_FILES := $(LP_REF_FILES)

.PHONY: lp-eq lp-eq-rtl lp-eq-rtl-damaged lp-eq-final

# Both proofs head the own checks of the 1.3 layout (eco/low_power/checks.mk)
LP_OWN_CHECKS = lp-eq-rtl lp-eq-final

# 1.3 netlist against the 1.3 RTL
# The synthesized netlist is the default. A netlist given as EQ_NETLIST gets
# the folder named after its own, e.g. eq_final for pnr/final, unless EQ_DIR
# is given too.
LP_EQ_NETLIST = $(if $(filter command line,$(origin EQ_NETLIST)),$(EQ_NETLIST),$(LP_SYNTH_DIR)/$(TOP).v)
LP_EQ_DIR = $(if $(filter command line,$(origin EQ_DIR)),$(EQ_DIR),$(LP_DIR)/eq_$(notdir $(patsubst %/,%,$(dir $(LP_EQ_NETLIST)))))

lp-eq: lp-synth
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(LP_EQ_NETLIST) EQ_DIR=$(LP_EQ_DIR) \
	  EQ_STAGES=$(LP_SYNTH_DIR)/stages DESIGN_FILES="$(LP_FILES)"

# The routed netlist of the 1.3 flow against the 1.3 RTL
lp-eq-final: lp-pnr-eco
	$(MAKE) --no-print-directory lp-eq EQ_NETLIST=$(LP_FINAL)/$(TOP).v

# 1.3 netlist against the 1.2 RTL with the 1.3.1 repairs
# The checker refuses the 1.3 RTL as a candidate (a reference holds word
# cells with parameters), so the 1.3 netlist stands in for it, and lp-eq
# closes the chain. It reads a library clock gate as the enable of the flops
# behind it, but compares a macro's clock pin as a plain pin, so the copy of
# the netlist gives each gated macro the free clock and ANDs the gate's
# enable into ce_in. That rests on a macro doing nothing at an edge with
# ce_in low. Registers that a patch moved into new blocks take their 1.2
# names from low_power.renames, since the checker found no relation for them
# by itself. Names are only a guide to it, so a wrong rule can't make a pass.
LP_RTL_EQ_DIR     ?= $(LP_DIR)/eq_rtl
LP_RTL_EQ_NETLIST ?= $(LP_SYNTH_DIR)/$(TOP).v
LP_RTL_EQ_STAGES  ?= $(LP_SYNTH_DIR)/stages
LP_EQ_RENAMES      = tools/low_power.renames

$(LP_RTL_EQ_DIR)/inputs.sha256: $(LP_REF_SRC)/rtl/guadiana_ioc.sv FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/low_power.mk tools/guadiana_ioc.eq.yaml tools/remove_outputs.py tools/fold_macro_gates.py \
	     tools/rename_registers.py $(LP_EQ_RENAMES) \
	     $(LP_RTL_EQ_NETLIST) $(LP_EQ_GOLDEN_FILES) $(TECH_LIBERTY) $(SRAM_LIBERTY) && \
	   find $(LP_RTL_EQ_STAGES) -type f | sort | xargs sha256sum && \
	   $(GATESYN) --version && $(EQCHECK) --version && echo "THREADS=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_RTL_EQ_DIR)/equivalent: $(LP_RTL_EQ_DIR)/inputs.sha256
	rm -rf $@ $(LP_RTL_EQ_DIR)/in $(LP_RTL_EQ_DIR)/job.yaml $(LP_RTL_EQ_DIR)/report.json $(LP_RTL_EQ_DIR)/eqcheck.log
	mkdir -p $(LP_RTL_EQ_DIR)/in/lib
	cp $(TECH_LIBERTY) $(SRAM_LIBERTY) $(LP_RTL_EQ_DIR)/in/lib/
	cp -r $(LP_RTL_EQ_STAGES) $(LP_RTL_EQ_DIR)/in/stages
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(TECH_LIBERTY) $(SRAM_LIBERTY)) \
	  --remove-port scan_out --findings $(LP_RTL_EQ_DIR)/in/ref.findings -o $(LP_RTL_EQ_DIR)/in/ref.v $(LP_EQ_GOLDEN_FILES) \
	  > $(LP_RTL_EQ_DIR)/ref.log 2>&1 || { tail -20 $(LP_RTL_EQ_DIR)/ref.log; exit 1; }
	python3 tools/remove_outputs.py --top $(TOP) --port scan_out $(LP_RTL_EQ_NETLIST) $(LP_RTL_EQ_DIR)/in/gated.v
	python3 tools/fold_macro_gates.py --top $(TOP) $(addprefix --macro ,$(LP_EQ_MACROS)) \
	  --record $(LP_RTL_EQ_DIR)/folded.txt $(LP_RTL_EQ_DIR)/in/gated.v $(LP_RTL_EQ_DIR)/in/folded.v
	@echo "$$(grep -c '^folded' $(LP_RTL_EQ_DIR)/folded.txt) macro gates folded, $$(grep -c '^left' $(LP_RTL_EQ_DIR)/folded.txt) macros left"
	python3 tools/rename_registers.py --rules $(LP_EQ_RENAMES) --record $(LP_RTL_EQ_DIR)/renamed.txt \
	  $(LP_RTL_EQ_DIR)/in/folded.v $(LP_RTL_EQ_DIR)/in/net.v
	@awk -F'\t' '{ total += $$3 } END { print total " registers renamed by " NR " rules" }' $(LP_RTL_EQ_DIR)/renamed.txt
	sed -e '$$a clock_gates: as_enables' -e 's/^threads: .*/threads: $(THREADS)/' tools/guadiana_ioc.eq.yaml \
	  > $(LP_RTL_EQ_DIR)/job.yaml
	cd "$$(realpath $(LP_RTL_EQ_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; \
	  if [ $$status -ne 0 ]; then echo "lp-eq-rtl: exit $$status, not proved equivalent"; exit 1; fi
	echo "$(LP_RTL_EQ_NETLIST)" > $@

lp-eq-rtl: lp-synth $(LP_RTL_EQ_DIR)/equivalent

# The same run on a copy of the 1.3 RTL whose tag way 2 gate is held shut
# during tag writes, so its enable misses the P3 write term of that SRAM's
# ce_in. It passes only when the checker finds that way's ce_in different,
# and nothing else.
LP_EQ_DAMAGED_DIR   = $(LP_DIR)/eq_damaged
LP_EQ_DAMAGED_FILES = $(patsubst $(LP_SRC)/%,$(LP_EQ_DAMAGED_DIR)/src/%,$(LP_FILES))
LP_EQ_DAMAGE        = s/(bank_clock_enable\[way\])/(bank_clock_enable[way] \& !((way == 2) \&\& write_enable))/
LP_EQ_DAMAGED_POINT = u_tag_path.g_way[2].u_bank.u_sram.ce_in

lp-eq-rtl-damaged: lp-src
	@rm -rf $(LP_EQ_DAMAGED_DIR)/src
	@mkdir -p $(LP_EQ_DAMAGED_DIR)/src
	@cp -r $(LP_SRC)/rtl $(LP_EQ_DAMAGED_DIR)/src/
	@sed -i '$(LP_EQ_DAMAGE)' $(LP_EQ_DAMAGED_DIR)/src/rtl/tag_path.sv
	@! cmp -s $(LP_SRC)/rtl/tag_path.sv $(LP_EQ_DAMAGED_DIR)/src/rtl/tag_path.sv \
	  || { echo "lp-eq-rtl-damaged: FAIL (the tag gate enable was not found in tag_path.sv)"; exit 1; }
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_EQ_DAMAGED_DIR)/synth DESIGN_FILES="$(LP_EQ_DAMAGED_FILES)"
	@$(MAKE) --no-print-directory $(LP_EQ_DAMAGED_DIR)/eq/equivalent LP_RTL_EQ_DIR=$(LP_EQ_DAMAGED_DIR)/eq \
	  LP_RTL_EQ_NETLIST=$(LP_EQ_DAMAGED_DIR)/synth/$(TOP).v LP_RTL_EQ_STAGES=$(LP_EQ_DAMAGED_DIR)/synth/stages; \
	  status=$$?; \
	  result=$$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    points = sorted({point["candidate"] for point in report["diagnosis"]["failing"]}); \
	    print(report["exit_code"], report["diagnosis"]["failing_found"], " ".join(points))' \
	    $(LP_EQ_DAMAGED_DIR)/eq/report.json 2>/dev/null); \
	  if [ $$status -ne 0 ] && [ "$$result" = "1 1 $(LP_EQ_DAMAGED_POINT)" ]; then \
	    echo "lp-eq-rtl-damaged: PASS (not equivalent at $(LP_EQ_DAMAGED_POINT) alone, as planted)"; \
	  else \
	    echo "lp-eq-rtl-damaged: FAIL (make exit $$status, checker exit, points and names: $${result:-no report})"; exit 1; \
	  fi
