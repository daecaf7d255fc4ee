# Low power: the RTL of release 1.3 as patches on the patched RTL of release
# 1.2, the clock gating first and the repairs of 1.3.1 and 1.3.2 after it,
# then the bench cases of the repairs; include after eco/way_disable.mk
#
# The patches apply to a copy of the way-disable copy, and only to files
# whose sums are in base.sha256, so a changed 1.2 source stops the build.

LP_DIR      ?= build/low_power
LP_SRC       = $(LP_DIR)/src
LP_REPAIRS   = eco/low_power/repairs.patch eco/low_power/free_entry.patch
LP_PATCHES   = eco/low_power/macro_gates.patch eco/low_power/cell_gates.patch $(LP_REPAIRS)
LP_TB_PATCHES = eco/low_power/tb.patch eco/low_power/tb_free_entry.patch
LP_BASE      = eco/low_power/base.sha256
LP_DESIGN    = $(LP_DIR)/design.json
LP_FILES     = $(addprefix $(LP_SRC)/,$(shell python3 -c 'import json; files = json.load(open("design.json"))["files"]; \
  files.insert(files.index("rtl/clock_gate.sv") + 1, "rtl/macro_clock_gate.sv"); print(" ".join(files))'))
LP_SYNTH_DIR = $(LP_DIR)/synth

.PHONY: lp-src lp-ref-src lp-synth lp-bench

$(LP_SRC)/inputs.sha256: $(WAY_DESIGN) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(LP_BASE) $(LP_PATCHES) $(LP_TB_PATCHES) $(WAY_SRC)/design.json $(WAY_SRC)/rtl/*.sv $(WAY_SRC)/tb/*.sv \
	     $(WAY_SRC)/tb/models/*.v; } | sed 's#$(WAY_SRC)/##' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_DESIGN): $(LP_SRC)/inputs.sha256
	cd $(WAY_SRC) && sha256sum --check --strict --quiet $(CURDIR)/$(LP_BASE)
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/design.json $@
	cp -r $(WAY_SRC)/rtl $(WAY_SRC)/tb $(WAY_SRC)/design.json $(LP_SRC)/
	for patch in $(LP_PATCHES) $(LP_TB_PATCHES); do \
	  patch --directory=$(LP_SRC) --strip=1 --fuzz=0 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/way_disable/paths.py $(LP_SRC)/design.json $(LP_SRC) > $@.new
	mv $@.new $@

lp-src: $(LP_DESIGN)

# The 1.2 RTL with the repairs alone, the reference of the gating proof
LP_REF_SRC   = $(LP_DIR)/ref_src
LP_REF_FILES = $(addprefix $(LP_REF_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

$(LP_REF_SRC)/inputs.sha256: $(WAY_DESIGN) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(LP_BASE) $(LP_REPAIRS) $(WAY_SRC)/rtl/*.sv; } | sed 's#$(WAY_SRC)/##' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_REF_SRC)/rtl/guadiana_ioc.sv: $(LP_REF_SRC)/inputs.sha256
	cd $(WAY_SRC) && sha256sum --check --strict --quiet $(CURDIR)/$(LP_BASE)
	rm -rf $(LP_REF_SRC)/rtl
	cp -r $(WAY_SRC)/rtl $(LP_REF_SRC)/
	for patch in $(LP_REPAIRS); do \
	  patch --directory=$(LP_REF_SRC) --strip=1 --fuzz=0 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done

lp-ref-src: $(LP_REF_SRC)/rtl/guadiana_ioc.sv

# Netlist of the 1.3 RTL through the frozen synthesis script, the start of
# the 1.3 layout
lp-synth: $(LP_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP_SYNTH_DIR) DESIGN_FILES="$(LP_FILES)"
