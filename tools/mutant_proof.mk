# Equivalence of one mutant of a sign-off mutants folder with the original RTL; include after tools/tools.mk

YOSYS ?= yosys
MUTANT_DIR ?=
MUTANT_DRAW ?= signoff
MUTANT ?=
MUTANT_WALL ?= 600
MUTANT_PROOF_DIR ?= build/mutproof/$(MUTANT_DRAW)_$(MUTANT)
MUTANT_LIBERTY = $(TECH_LIBERTY) $(SRAM_LIBERTY)

.PHONY: mutant-proof

# The run folder is emptied by each proof, so its sum file lies beside it.
$(MUTANT_PROOF_DIR).sha256: FORCE
	@if [ -z "$(MUTANT_DIR)" ] || [ -z "$(MUTANT)" ]; then echo "mutant-proof: set MUTANT_DIR and MUTANT"; exit 1; fi
	@mkdir -p $(@D)
	@{ sha256sum tools/mutant_proof.mk tools/mutant_proof.py tools/guadiana_ioc.eq.yaml $(MUTANT_DIR)/mutated.v \
	     $(MUTANT_DIR)/boxes.v $(wildcard $(MUTANT_DIR)/rtl.json) $(MUTANT_LIBERTY) && \
	   $(YOSYS) -V && $(GATESYN) --version && $(EQCHECK) --version && \
	   echo "MUTANT=$(MUTANT) MUTANT_WALL=$(MUTANT_WALL) THREADS=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MUTANT_PROOF_DIR)/equivalent: $(MUTANT_PROOF_DIR).sha256
	rm -f $@
	python3 tools/mutant_proof.py --mutants $(MUTANT_DIR) --number $(MUTANT) --out $(MUTANT_PROOF_DIR) \
	  --wall $(MUTANT_WALL) --threads $(THREADS) --yosys $(YOSYS) --gatesyn $(GATESYN) --eqcheck $(EQCHECK) \
	  $(addprefix --lib ,$(MUTANT_LIBERTY)); \
	  status=$$?; if [ $$status -ne 0 ]; then \
	    echo "mutant-proof: exit $$status, mutant $(MUTANT) of $(MUTANT_DRAW) not proved equivalent"; exit 1; fi
	cp $(MUTANT_PROOF_DIR)/verdict.txt $@

mutant-proof: $(MUTANT_PROOF_DIR)/equivalent
