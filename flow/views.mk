# Hand-off views of the routed block: the abstract, a timing view and the
# parasitics for each corner, each corner in a session of its own, and the
# GDS, netlist and constraints beside them.
VIEW_DIR = $(BUILD)/views

views: $(VIEW_DIR)/$(DESIGN_TOP)_slow.lib $(VIEW_DIR)/$(DESIGN_TOP)_fast.lib

$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DIR)/$(DESIGN_TOP).gds flow/write_views.tcl flow/load_layout.tcl $(SDC_FILES)
	mkdir -p $(VIEW_DIR)
	$(call run_layout_script,flow/write_views.tcl,$(RESULTS)/6_final.odb,$(VIEW_DIR)/$(DESIGN_TOP)_$*,\
	  VIEW_CORNER=$* VIEW_SDC_DIR=$(abspath $(VIEW_DIR))/sdc_$* VIEW_LIB=$@ VIEW_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$*.spef $(if $(filter slow,$*),VIEW_LEF=$(VIEW_DIR)/$(DESIGN_TOP).lef))
	test -s $@
	test -s $(VIEW_DIR)/$(DESIGN_TOP)_$*.spef
	cp $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/$(DESIGN_TOP).v $(VIEW_DIR)/
	cp $(sort $(SDC_FILES)) $(VIEW_DIR)/
