# Equivalence of the way-disable ECO netlist with the reference netlist;
# include after tools/tools.mk and eco/way_disable.mk
#
# The golden is the gate netlist of the patched RTL, so its cells are read
# from the same libraries as the candidate's. Scan is held off in both.

WAY_NETLIST_EQ_DIR ?= $(WAY_DIR)/eq_netlist
WAY_EQ_NETLIST ?= $(WAY_FINAL)/guadiana_ioc.v

.PHONY: way-eq-netlist

$(WAY_NETLIST_EQ_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/way_disable.mk tools/guadiana_ioc.eq.yaml tools/remove_outputs.py $(WAY_EQ_NETLIST) \
	     $(WAY_SYNTH_DIR)/$(TOP).v $(TECH_LIBERTY) $(SRAM_LIBERTY) && \
	   $(EQCHECK) --version && echo "THREADS=$(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(WAY_NETLIST_EQ_DIR)/equivalent: $(WAY_NETLIST_EQ_DIR)/inputs.sha256
	rm -rf $@ $(WAY_NETLIST_EQ_DIR)/in $(WAY_NETLIST_EQ_DIR)/job.yaml $(WAY_NETLIST_EQ_DIR)/report.json \
	  $(WAY_NETLIST_EQ_DIR)/eqcheck.log
	mkdir -p $(WAY_NETLIST_EQ_DIR)/in/lib
	cp $(TECH_LIBERTY) $(SRAM_LIBERTY) $(WAY_NETLIST_EQ_DIR)/in/lib/
	python3 tools/remove_outputs.py --top $(TOP) --port scan_out $(WAY_SYNTH_DIR)/$(TOP).v $(WAY_NETLIST_EQ_DIR)/in/ref.v
	python3 tools/remove_outputs.py --top $(TOP) --port scan_out $(WAY_EQ_NETLIST) $(WAY_NETLIST_EQ_DIR)/in/net.v
	sed -e "s#\['in/ref.v', 'in/ref.v.boxes'\]#'in/ref.v'#" -e "s#\['in/net.v', 'in/ref.v.boxes'\]#'in/net.v'#" \
	  -e '/^coarse_cells:/d' -e '/^hints:/d' -e 's/^threads: .*/threads: $(THREADS)/' \
	  tools/guadiana_ioc.eq.yaml > $(WAY_NETLIST_EQ_DIR)/job.yaml
	cd "$$(realpath $(WAY_NETLIST_EQ_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; \
	  if [ $$status -ne 0 ]; then echo "way-eq-netlist: exit $$status, not proved equivalent"; exit 1; fi
	echo "$(WAY_EQ_NETLIST)" > $@

way-eq-netlist: way-eco way-synth $(WAY_NETLIST_EQ_DIR)/equivalent
