# Way disable targets, read together with the flow's own Makefile so that
# they see its variables

.PHONY: guadiana-way-eco guadiana-way-eco-gds

guadiana-way-eco:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(FINAL_DIR)
	$(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/eco/way_disable.tcl \
	  2>&1 | tee $(LOG_DIR)/9_way_disable.log; exit $${PIPESTATUS[0]}

# KLayout merges the result with the cells' and SRAMs' GDS, as the flow does
# for the block, and writes the final copy without dates
guadiana-way-eco-gds:
	$(UNSET_AND_MAKE) do-klayout_tech do-klayout
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/9_way_disable.def -rd in_files="$(GDSOAS_FILES)" -rd seal_file="" \
	  -rd out_file=$(RESULTS_DIR)/9_way_disable.$(STREAM_SYSTEM_EXT) -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	  -rd layer_map=$(GDS_LAYER_MAP) -r $(UTILS_DIR)/def2stream.py 2>&1 | tee $(LOG_DIR)/9_way_disable_merge.log; \
	  exit $${PIPESTATUS[0]}
	$(KLAYOUT_CMD) -zz -rd in_file=$(RESULTS_DIR)/9_way_disable.$(STREAM_SYSTEM_EXT) \
	  -rd out_file=$(FINAL_DIR)/$(DESIGN_NAME).gds -r $(PROJECT_DIR)/flow/scripts/gds_write.py
