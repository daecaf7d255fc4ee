# Way disable: the RTL and bench of release 1.2 as patches on the frozen
# sources; include after tools/tools.mk
#
# The patches apply to a copy under build/, and only to the files whose sums
# are in base.sha256, so a changed base stops the build instead of taking a
# patch by offset or fuzz.

WAY_DIR     ?= build/way_disable
WAY_SRC      = $(WAY_DIR)/src
WAY_PATCHES  = $(sort $(wildcard eco/way_disable/*.patch))
WAY_BASE     = eco/way_disable/base.sha256
WAY_DESIGN   = $(WAY_DIR)/design.json
WAY_FILES    = $(addprefix $(WAY_SRC)/,$(DESIGN_FILES))
WAY_PNR_DIR  = $(WAY_DIR)/pnr
WAY_FINAL    = $(WAY_PNR_DIR)/final

.PHONY: way-src

$(WAY_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(WAY_BASE) $(WAY_PATCHES) design.json rtl/*.sv tb/*.sv tb/models/*.v; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy keeps design.json as it is, for the scripts that read a design
# folder, and sign-off gets a second one that names the files from the
# project's root.
$(WAY_DESIGN): $(WAY_SRC)/inputs.sha256
	sha256sum --check --strict --quiet $(WAY_BASE)
	rm -rf $(WAY_SRC)/rtl $(WAY_SRC)/tb $(WAY_SRC)/design.json $@
	cp -r rtl tb $(WAY_SRC)/
	cp design.json $(WAY_SRC)/design.json
	for patch in $(WAY_PATCHES); do \
	  patch --directory=$(WAY_SRC) --strip=1 --fuzz=0 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/way_disable/paths.py $(WAY_SRC)/design.json $(WAY_SRC) > $@.new
	mv $@.new $@

way-src: $(WAY_DESIGN)

# Reference netlist
# The patched RTL goes through the frozen synthesis script as it stands. The
# netlist is the golden of the ECO's equivalence and sign-off's files.synth;
# it is not laid out.
WAY_SYNTH_DIR = $(WAY_DIR)/synth

.PHONY: way-synth

way-synth: $(WAY_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(WAY_SYNTH_DIR) DESIGN_FILES="$(WAY_FILES)"

# Sign-off of the way-disable level
WAY_SIGNOFF_CONFIG = signoff/guadiana_ioc_way_disable.toml
WAY_SIGNOFF_DIR    = build/signoff/guadiana_ioc_way_disable
WAY_RESULTS        = $(WAY_PNR_DIR)/results/asap7/guadiana_ioc/base
WAY_REPORTS        = $(WAY_PNR_DIR)/reports/asap7/guadiana_ioc/base

.PHONY: way-eq

# Equivalence of the ECO netlist with the patched RTL, next to the one with
# the reference netlist (tools/way_disable.mk). The hints are those of the
# reference synthesis: with the 1.0 synthesis's hints no relation between
# the registers was found.
way-eq: way-eco way-synth
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(WAY_FINAL)/guadiana_ioc.v EQ_DIR=$(WAY_DIR)/eq_rtl \
	  EQ_STAGES=$(WAY_SYNTH_DIR)/stages DESIGN_FILES="$(WAY_FILES)"

# The layout picture shows the newest level.
PICTURE_DEF = $(WAY_FINAL)/guadiana_ioc.def

# Worst paths through the patched cells, before (the 1.1 sign-off) and after
# The sign-off databases are read in OpenROAD, since the router refuses
# their older schema.
WAY_PATHS_DIR ?= $(WAY_DIR)/paths
WAY_PATHS_RUN = ASAP7_PLATFORM=$(ASAP7_PLATFORM) PATHS_RECORD=$(WAY_REPORTS)/netlist_patch.rpt \
  openroad -no_init -no_splash -threads 2 -exit eco/way_disable/paths.tcl

.PHONY: way-paths

way-paths:
	@mkdir -p $(WAY_PATHS_DIR)
	@for level in ports:$(ECO_SIGNOFF_DIR) way_disable:$(WAY_SIGNOFF_DIR); do \
	  name=$${level%%:*}; dir=$${level#*:}; \
	  for run in func:SS:max func:FF:min shift:FF:min; do \
	    IFS=: read mode corner side <<< "$$run"; \
	    out=$(WAY_PATHS_DIR)/$${name}_$${mode}_$${corner}_$${side}.txt; \
	    PATHS_SIGNOFF_DIR=$$dir PATHS_SDC=constraints/$$mode.sdc PATHS_CORNER=$$corner PATHS_SIDE=$$side \
	      $(WAY_PATHS_RUN) > $$out.log 2>&1 || { tail -5 $$out.log; exit 1; }; \
	    sed -n '/^cell /,$$p' $$out.log > $$out; \
	    echo "== $$name $$mode $$corner $$side"; cat $$out; \
	  done; \
	done

# The patch record in runs/: every added cell, moved pin, removed cell and
# changed net with its reason
.PHONY: way-record

way-record: way-eco
	python3 eco/way_disable/record.py --patch $(WAY_REPORTS)/netlist_patch.rpt \
	  --nets $(WAY_REPORTS)/changed_nets.txt --netlist $(WAY_FINAL)/guadiana_ioc.v \
	  --start-netlist $(ECO_FINAL)/guadiana_ioc.v runs/way_disable_patch.tsv
