# equivalence checker
EQUIV_EXE ?= eqcheck
EQUIV_BUDGET_S ?= 1800

space = $() $()
comma = ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# The placed netlist is written from the database and the RTL as a word-level
# reference. The check runs in the resolved folder with its inputs in in/,
# because the checker refuses symbolic links and inputs in its own folder.
define run_equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	NETLIST_DB=$(PLACED_ODB) NETLIST_FILE=$(EQUIV_DIR)/placed.v NETLIST_COPY=$(EQUIV_DIR)/in/placed.v \
	NETLIST_DROP_PORTS="$(SCAN_OUTPUTS)" \
	$(PNR_EXE) -no_init -threads $(THREADS) -exit flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  -G SECOND_ORDER_LEVELS=$(SECOND_ORDER_LEVELS) $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	  --threads $(THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(CLOCK_PORTS))|" -e "s|@CONSTANTS@|$(SCAN_ENABLE): 0|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))"; status=0; \
	  $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h "Verdict" run.log || tail -20 run.log; \
	  exit $$status
endef

# The endpoints whose next state differs between two synthesized netlists
# of one design, with registers paired by name: new netlist, old netlist,
# folder, endpoint list. The checker must find a difference and decide every
# point.
define run_change_points
	rm -rf $(3)
	mkdir -p $(3)/in
	cp $(1) $(3)/in/new.v
	cp $(2) $(3)/in/old.v
	sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(CLOCK_PORTS))|" -e "s|@CONSTANTS@|$(SCAN_ENABLE): 0|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/change_points_job.yaml > $(3)/job.yaml
	cd "$$(realpath $(3))"; status=0; \
	  $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -h "Verdict" run.log || tail -20 run.log; \
	  test $$status -eq 1 || { echo "the change check ended with $$status, not with a difference"; exit 1; }
	python3 tools/change_points.py $(3)/report.json $(4)
endef
