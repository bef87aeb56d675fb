# These read what a finished sign-off run, the project's reports and the flow
# left behind, and never start any of them, so run them after make signoff.
RECORD_DIR = runs
RECORD_WORK = build/records
RECORD_THREADS ?= 2
RECORD_PYTHON ?= $(or $(PYTHON_EXE),python3)
RECORD_PLACED_DEF ?= $(BUILD)/placed.def
RECORD_CLOCK_PORTS = clk_dac clk_rx clk_cfg

record_name_given = test -n "$(RECORD_NAME)" || { echo "name the run, as in make records RECORD_NAME=full4"; exit 1; }

# sign-off run, report folder, run name, output folder
define report_excerpts
python3 flow/report_excerpts.py paths --run-dir $(1) --name $(3) --out $(4)/paths-$(3).txt || status=1; \
python3 flow/report_excerpts.py lanes --ss $(2)/lane_skew_ss.txt --ff $(2)/lane_skew_ff.txt --name $(3) \
  --out $(4)/lane-skew-$(3).txt || status=1
endef

# placed DEF, picture file, run name
define unit_picture
MAGICK_THREAD_LIMIT=$(RECORD_THREADS) $(RECORD_PYTHON) flow/unit_picture.py --placed-def $(1) \
  --routed-def $(FINAL_DIR)/$(DESIGN_TOP).def --routed-picture $(FINAL_DIR)/$(DESIGN_TOP).png \
  --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --clock-ports $(RECORD_CLOCK_PORTS) \
  --name $(3) --work $(RECORD_WORK) --threads $(RECORD_THREADS) --out $(2)
endef

.PHONY: records record-excerpts record-picture record-signoff record-eco-picture record-power record-bounds records-selftest

records: record-excerpts record-signoff record-power $(if $(RECOVERY),record-bounds) \
  $(if $(ECO),record-eco-picture,record-picture)

# the changed area of an ECO against the layout it starts from
record-eco-picture:
	@$(record_name_given)
	$(RECORD_PYTHON) flow/eco_picture.py --start-def $(BASE_BUILD)/final/$(DESIGN_TOP).def \
	  --final-def $(FINAL_DIR)/$(DESIGN_TOP).def --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --name $(ECO) --out $(RECORD_DIR)/$(RECORD_NAME)-area.png

# the sign-off verdicts as printed, with the build folder's own path made
# relative to the project
record-signoff:
	@$(record_name_given)
	@test -s $(SIGNOFF_RUN_OUT).log || { echo "no sign-off output in $(SIGNOFF_RUN_OUT).log"; exit 1; }
	sed -e 's|$(realpath build)/|build/|g' -e 's|$(CURDIR)/||g' $(SIGNOFF_RUN_OUT).log > $(RECORD_DIR)/signoff-$(RECORD_NAME).txt

# the power report's tables, of the start's layout too for an ECO, without
# the notes and verdicts, and for the power recovery what each class gave
record-power:
	@$(record_name_given)
	@for build in $(BASE_BUILD) $(BUILD); do \
	  test -s $$build/power/power.rpt || { echo "no power report in $$build/power"; exit 1; }; \
	  sed -n '1,/^leakage at SS/p; /^threshold/,/^total/p' $$build/power/power.rpt; echo; \
	done > $(RECORD_DIR)/power-$(RECORD_NAME).txt

record-bounds: record-power
	@test -s $(RECOVER_BOUND_DIR)/bounds.txt || { echo "no bounds in $(RECOVER_BOUND_DIR), make ECO=$(ECO) power-bound"; exit 1; }
	{ echo "classes of change on the start's layout (make ECO=$(ECO) power-bound)"; cat $(RECOVER_BOUND_DIR)/bounds.txt; } \
	  >> $(RECORD_DIR)/power-$(RECORD_NAME).txt

record-excerpts:
	@$(record_name_given)
	@status=0; $(call report_excerpts,$(SIGNOFF_RUN_OUT),$(REPORT_OUT),$(RECORD_NAME),$(RECORD_DIR)); exit $$status

record-picture:
	@$(record_name_given)
	@mkdir -p $(RECORD_WORK)
	@$(call unit_picture,$(RECORD_PLACED_DEF),$(RECORD_DIR)/units-$(RECORD_NAME).png,$(RECORD_NAME))

# A missing timing report, a path cut short, a lane skew report without its
# verdict and a missing placed DEF must each fail with their own message.
RECORD_SELFTEST = $(RECORD_WORK)/selftest

records-selftest:
	@test -d $(SIGNOFF_RUN_OUT)/timing || { echo "no sign-off run in $(SIGNOFF_RUN_OUT)"; exit 1; }
	@rm -rf $(RECORD_SELFTEST)
	@mkdir -p $(RECORD_SELFTEST)/reports $(RECORD_SELFTEST)/out
	@for mode in func scan_shift; do for corner in SS FF; do \
	  mkdir -p $(RECORD_SELFTEST)/run/timing/$$mode/$$corner; \
	  cp $(SIGNOFF_RUN_OUT)/timing/$$mode/$$corner/setup.rpt $(SIGNOFF_RUN_OUT)/timing/$$mode/$$corner/hold.rpt \
	    $(RECORD_SELFTEST)/run/timing/$$mode/$$corner/; \
	done; done
	@cp $(REPORT_OUT)/lane_skew_ss.txt $(REPORT_OUT)/lane_skew_ff.txt $(RECORD_SELFTEST)/reports/
	@status=0; $(call report_excerpts,$(RECORD_SELFTEST)/run,$(RECORD_SELFTEST)/reports,good,$(RECORD_SELFTEST)/out); \
	test $$status -eq 0 || { echo "FAIL selftest: the excerpts failed on the reports as written"; exit 1; }
	@rm $(RECORD_SELFTEST)/run/timing/scan_shift/FF/hold.rpt
	@status=0; { $(call report_excerpts,$(RECORD_SELFTEST)/run,$(RECORD_SELFTEST)/reports,missing,$(RECORD_SELFTEST)/out); } \
	  2> $(RECORD_SELFTEST)/missing.log; \
	cat $(RECORD_SELFTEST)/missing.log; \
	test $$status -ne 0 || { echo "FAIL selftest: the excerpts passed a missing report"; exit 1; }; \
	grep -q 'report missing: .*scan_shift/FF/hold.rpt' $(RECORD_SELFTEST)/missing.log \
	  || { echo "FAIL selftest: the missing report failed on something else"; exit 1; }
	@cp $(SIGNOFF_RUN_OUT)/timing/scan_shift/FF/hold.rpt $(RECORD_SELFTEST)/run/timing/scan_shift/FF/
	@sed -i '0,/data required time/{/data required time/d}' $(RECORD_SELFTEST)/run/timing/func/FF/setup.rpt
	@head -n -1 $(REPORT_OUT)/lane_skew_ff.txt > $(RECORD_SELFTEST)/reports/lane_skew_ff.txt
	@status=0; { $(call report_excerpts,$(RECORD_SELFTEST)/run,$(RECORD_SELFTEST)/reports,cut,$(RECORD_SELFTEST)/out); } \
	  2> $(RECORD_SELFTEST)/cut.log; \
	cat $(RECORD_SELFTEST)/cut.log; \
	test $$status -ne 0 || { echo "FAIL selftest: the excerpts passed a cut path and a cut report"; exit 1; }; \
	grep -q 'func/FF/setup.rpt: path to .* lacks its arrival or required time' $(RECORD_SELFTEST)/cut.log \
	  || { echo "FAIL selftest: the cut path failed on something else"; exit 1; }; \
	grep -q 'lane_skew_ff.txt: no closing verdict' $(RECORD_SELFTEST)/cut.log \
	  || { echo "FAIL selftest: the cut lane skew report failed on something else"; exit 1; }; \
	test ! -e $(RECORD_SELFTEST)/out/paths-cut.txt -a ! -e $(RECORD_SELFTEST)/out/lane-skew-cut.txt \
	  || { echo "FAIL selftest: a failed excerpt left a file behind"; exit 1; }
	@if $(call unit_picture,$(RECORD_SELFTEST)/missing.def,$(RECORD_SELFTEST)/out/units.png,selftest) \
	  > $(RECORD_SELFTEST)/picture.log 2>&1; then echo "FAIL selftest: the picture passed a missing DEF"; exit 1; fi
	@cat $(RECORD_SELFTEST)/picture.log
	@grep -q 'cannot read $(RECORD_SELFTEST)/missing.def' $(RECORD_SELFTEST)/picture.log \
	  || { echo "FAIL selftest: the missing DEF failed on something else"; exit 1; }
	@echo "PASS selftest: the records fail a missing report, a cut path, a cut lane skew report and a missing DEF"
