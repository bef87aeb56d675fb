# synthesis and place-and-route executables
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version 2>&1 | head -1); $(shell $(PNR_EXE) -version 2>&1 | head -1)

# synthesis, driven by tools/synth.tcl with its inputs in the environment
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/run.json
	SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) DESIGN_TOP=$(DESIGN_TOP) \
	SECOND_ORDER_LEVELS=$(SECOND_ORDER_LEVELS) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
endef

# place and route through the stock flow's makefile
PNR_FLOW_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# the router's settings for writing a block's timing view
PNR_VIEW_TIMING_HOOK = tools/view_timing.tcl

# a script of flow/ in a session of its own on one database: script,
# database, report, settings for the script
define run_layout_script
	@echo "$(notdir $(1)) on $(notdir $(2)): $(3)"
	@$(4) LAYOUT_ODB=$(2) LAYOUT_REPORT=$(3) LAYOUT_LIBS_slow="$(SLOW_LIBS) $(MACRO_LIBS)" LAYOUT_LIBS_fast="$(FAST_LIBS) $(MACRO_LIBS)" \
	  $(PNR_EXE) -threads $(THREADS) -exit $(1) > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }
endef

# the DEF of a database, for sign-off and pictures: database, DEF
define write_layout
	mkdir -p $(dir $(2))
	LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) $(PNR_EXE) -threads $(THREADS) -exit flow/write_layout.tcl > $(2).log 2>&1 \
	  || { tail -30 $(2).log; exit 1; }
endef
