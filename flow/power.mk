# Power of the final layout at TT on the workload's streaming window, and its
# leakage at SS. This reads the final files as they stand and never starts
# the flow, so run make final first.
POWER_DIR = $(BUILD)/power
POWER_SIM_DIR = $(POWER_DIR)/sim
POWER_TABLES = $(POWER_DIR)/sessions
POWER_FAILED = $(POWER_DIR)/failed_steps.txt
POWER_NETLIST = $(FINAL_DIR)/$(DESIGN_TOP).v
POWER_ODB = $(RESULTS)/6_final.odb
# the limits that the layout's sign-off configuration includes, whose SRAM
# power a speed grade scales with its clock
POWER_LIMITS ?= $(or $(shell sed -n 's/^include *= *"\(.*\)"$$/\1/p' $(SIGNOFF_CONFIG)),\
  $(error no include line in $(SIGNOFF_CONFIG)))
POWER_HARNESS = flow/power_activity.cpp
POWER_SIM_LIMIT_S = 900

# The workload run as the design description gives it. The kit's cell
# models already hold every cell that the bench brings a model of.
bench_json = $(shell python3 -c 'import json, re; bench = json.load(open("$(DESIGN_JSON)"))["bench"]; $(1)' 2> /dev/null)
POWER_BENCH_TOP = $(call bench_json,print(bench["top"]))
POWER_BENCH_FILES = $(call bench_json,print(" ".join(f for f in bench["files"] if not re.search(r"_ASAP7_75t_\w+\.v$$"$(comma) f))))
POWER_WORKLOAD = $(call bench_json,print(next((run for run in bench["plusargs"] if run.split()[0] == "+test=workload")$(comma) "")))
# The kit's cell models start with `timescale 1ns/10ps, which holds for every
# file behind them that names none: the netlist and the bench would run in
# steps of 10 ps, and clk_dac at 0.940 ns in place of 0.941. A file of the
# bench's own timescale therefore stands between the models and the rest.
POWER_TIMESCALE = $(call bench_json,print(bench.get("timescale"$(comma) "1ns/1ps")))
DAC_PERIOD_NS = $(shell python3 -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"] if clock["port"] == "clk_dac"))' 2> /dev/null)
comma = ,

# the harness names its model TOP, and the bench names the block dut
POWER_SCOPE = TOP/$(POWER_BENCH_TOP)/dut

# a session of flow/power_report.tcl: mode, corner, libraries, folder, settings
power_session = mkdir -p $(4) && POWER_MODE=$(1) POWER_OUT=$(4) LAYOUT_CORNERS=$(2) LAYOUT_LIBS_$(2)="$(3)" \
  LAYOUT_ODB=$(POWER_ODB) $(5) timeout $(REPORT_TIMEOUT) $(PNR_EXE) -threads $(REPORT_THREADS) -exit flow/power_report.tcl \
  > $(4)/$(1).log 2>&1

typical_session = $(call power_session,typical,typical,$(TYPICAL_LIBS) $(MACRO_LIBS),$(1),POWER_SCOPE=$(POWER_SCOPE) POWER_SAIF=$(2))
leakage_session = $(call power_session,leakage,slow,$(SLOW_LIBS) $(MACRO_LIBS),$(1))

# The report from the sessions' tables, PASS only when its last line is:
# tables, limits, report, instance table, failed steps.
power_summary = { python3 flow/power_groups.py --dir $(1) --limits $(2) --layout "$(DESIGN_TOP) in $(BUILD)" --workload "$(POWER_WORKLOAD)" \
  --period-ns $(DAC_PERIOD_NS) $$(test -s $(POWER_DIR)/window.txt && echo --window $$(cat $(POWER_DIR)/window.txt)) \
  --report $(3) --instances $(4) --failed-steps $(5) > /dev/null || true; tail -n 1 $(3) | grep -q '^PASS '; }

POWER_INPUTS = $(POWER_NETLIST) $(POWER_ODB) $(SDC_FILES) $(SIGNOFF_SDC_DIR)/sdc.tcl $(DESIGN_JSON) $(POWER_LIMITS) \
  $(POWER_HARNESS) $(POWER_BENCH_FILES) $(CELL_MODELS)

.PHONY: power-report power-report-selftest

# Every step runs even after one has failed, and the report says which.
power-report:
	@$(check_simulator)
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_SIM_DIR) $(POWER_TABLES)
	@missing=""; \
	for file in $(POWER_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	test -n "$(CELL_MODELS)" || missing="$$missing $(KIT)/verilog/stdcell/asap7sc7p5t_*.v"; \
	test -n "$(POWER_WORKLOAD)" || missing="$$missing +test=workload-in-$(DESIGN_JSON)"; \
	if [ -n "$$missing" ]; then \
	  { printf 'FAIL missing input %s\n' $$missing; echo "FAIL power report: inputs missing, see make final"; } \
	    | tee $(POWER_DIR)/power.rpt; exit 1; fi
	: > $(POWER_FAILED)

# activity of the streaming window, from a first run that finds the window and a second that dumps it
	@echo "activity: $(POWER_WORKLOAD) on $(POWER_NETLIST)"
	@$(call rvt_copy,$(POWER_NETLIST),$(POWER_SIM_DIR)/netlist.v)
	@printf '`timescale %s\n' '$(POWER_TIMESCALE)' > $(POWER_SIM_DIR)/timescale.v
	@printf '%s\n' $(CELL_MODELS) $(POWER_SIM_DIR)/timescale.v $(POWER_SIM_DIR)/netlist.v $(POWER_BENCH_FILES) \
	  > $(POWER_SIM_DIR)/files.f
	@$(call build_activity_bench,$(POWER_BENCH_TOP),$(POWER_SIM_DIR)/files.f,$(POWER_HARNESS),$(POWER_SIM_DIR)/build,\
	  $(POWER_SIM_DIR)/build.log) || { tail -20 $(POWER_SIM_DIR)/build.log; echo build >> $(POWER_FAILED); }
	@$(call run_activity_bench,$(POWER_SIM_DIR)/build,$(POWER_SIM_DIR)/window.log,$(POWER_SIM_LIMIT_S),$(POWER_WORKLOAD)) \
	  && grep -q '^BENCH PASS' $(POWER_SIM_DIR)/window.log || { tail -5 $(POWER_SIM_DIR)/window.log; echo window_run >> $(POWER_FAILED); }
	@sed -n 's/^FIGURE stream_\(start\|end\)_ns \([0-9.]*\)$$/\2/p' $(POWER_SIM_DIR)/window.log | paste -sd ' ' > $(POWER_DIR)/window.txt
	@test $$(wc -w < $(POWER_DIR)/window.txt) -eq 2 || { echo "the workload gave no single streaming window"; \
	  rm $(POWER_DIR)/window.txt; echo window >> $(POWER_FAILED); }
	@echo "activity: window $$(sed "s/ / to /" $(POWER_DIR)/window.txt 2> /dev/null) ns"
	@test -s $(POWER_DIR)/window.txt && read start end < $(POWER_DIR)/window.txt && \
	  $(call run_activity_bench,$(POWER_SIM_DIR)/build,$(POWER_SIM_DIR)/activity.log,$(POWER_SIM_LIMIT_S),$(POWER_WORKLOAD) \
	    +saif_start=$(POWER_SIM_DIR)/start.saif +saif_window=$(POWER_SIM_DIR)/window.saif \
	    +window_start_ns=$$start +window_end_ns=$$end) \
	  && grep -q '^BENCH PASS' $(POWER_SIM_DIR)/activity.log \
	  && diff <(grep '^FIGURE' $(POWER_SIM_DIR)/window.log) <(grep '^FIGURE' $(POWER_SIM_DIR)/activity.log) \
	  || { tail -5 $(POWER_SIM_DIR)/activity.log; echo activity_run >> $(POWER_FAILED); }
	@python3 flow/power_saif.py --start $(POWER_SIM_DIR)/start.saif --window $(POWER_SIM_DIR)/window.saif \
	  --out $(POWER_DIR)/activity.saif || echo activity_window >> $(POWER_FAILED)
	@rm -f $(POWER_SIM_DIR)/start.saif $(POWER_SIM_DIR)/window.saif

# power at TT, leakage at SS
	@echo "power_report.tcl on $(notdir $(POWER_ODB)) at TT and SS: $(POWER_TABLES)"
	@$(call typical_session,$(POWER_TABLES),$(POWER_DIR)/activity.saif) \
	  || { tail -20 $(POWER_TABLES)/typical.log; echo typical_session >> $(POWER_FAILED); }
	@$(call leakage_session,$(POWER_TABLES)) || { tail -20 $(POWER_TABLES)/leakage.log; echo leakage_session >> $(POWER_FAILED); }

	@$(call power_summary,$(POWER_TABLES),$(POWER_LIMITS),$(POWER_DIR)/power.rpt,$(POWER_DIR)/instances.tsv,\
	  $$(cat $(POWER_FAILED))) || { grep -h '^FAIL' $(POWER_DIR)/power.rpt; exit 1; }
	@grep -h '^total_mw\|^logic_mw\|^PASS' $(POWER_DIR)/power.rpt

# The report must fail on the activity without its clock nets, on activity
# whose clk_dac runs 0.1% slower than the design's (the same toggles over a
# longer window), on limits without one SRAM's stated power and on sessions
# that left no tables.
POWER_SELFTEST_DIR = $(POWER_DIR)/selftest
POWER_CLOCK_NETS = CLK|clk|GCLK|clk_dac|clk_rx|clk_cfg|lane_(ie|io|qe|qo)_clk
POWER_DROPPED_MACRO = fakeram_256x64

power-report-selftest:
	@test -s $(POWER_DIR)/activity.saif -a -s $(POWER_TABLES)/leakage.txt || $(MAKE) --no-print-directory power-report
	rm -rf $(POWER_SELFTEST_DIR)
	mkdir -p $(POWER_SELFTEST_DIR)/clock $(POWER_SELFTEST_DIR)/period $(POWER_SELFTEST_DIR)/empty
	grep -v -E '^\s*\(($(POWER_CLOCK_NETS)) \(' $(POWER_DIR)/activity.saif > $(POWER_SELFTEST_DIR)/no_clock.saif
	@$(call typical_session,$(POWER_SELFTEST_DIR)/clock,$(POWER_SELFTEST_DIR)/no_clock.saif)
	cp $(POWER_TABLES)/leakage.* $(POWER_SELFTEST_DIR)/clock/
	@if $(call power_summary,$(POWER_SELFTEST_DIR)/clock,$(POWER_LIMITS),$(POWER_SELFTEST_DIR)/no_clock.rpt,\
	  $(POWER_SELFTEST_DIR)/no_clock.tsv,); then echo "FAIL selftest: the report passed activity without clock nets"; exit 1; fi
	grep '^FAIL clock pins annotated' $(POWER_SELFTEST_DIR)/no_clock.rpt
	awk '/^\(DURATION [0-9]+\)$$/ { printf "(DURATION %d)\n", $$2 * 1.001; next } { print }' $(POWER_DIR)/activity.saif \
	  > $(POWER_SELFTEST_DIR)/slow_clock.saif
	@$(call typical_session,$(POWER_SELFTEST_DIR)/period,$(POWER_SELFTEST_DIR)/slow_clock.saif)
	cp $(POWER_TABLES)/leakage.* $(POWER_SELFTEST_DIR)/period/
	@if $(call power_summary,$(POWER_SELFTEST_DIR)/period,$(POWER_LIMITS),$(POWER_SELFTEST_DIR)/slow_clock.rpt,\
	  $(POWER_SELFTEST_DIR)/slow_clock.tsv,); then echo "FAIL selftest: the report passed clk_dac at another period"; exit 1; fi
	grep '^FAIL clk_dac in the activity at' $(POWER_SELFTEST_DIR)/slow_clock.rpt
	sed -E 's/,? *$(POWER_DROPPED_MACRO) *= *[0-9.]+//' $(POWER_LIMITS) > $(POWER_SELFTEST_DIR)/limits.toml
	if grep -q '$(POWER_DROPPED_MACRO)' $(POWER_SELFTEST_DIR)/limits.toml; then echo "$(POWER_DROPPED_MACRO) is still in the limits"; exit 1; fi
	@if $(call power_summary,$(POWER_TABLES),$(POWER_SELFTEST_DIR)/limits.toml,$(POWER_SELFTEST_DIR)/no_limit.rpt,\
	  $(POWER_SELFTEST_DIR)/no_limit.tsv,); then echo "FAIL selftest: the report passed without a stated SRAM power"; exit 1; fi
	grep '^FAIL no stated power for $(POWER_DROPPED_MACRO)' $(POWER_SELFTEST_DIR)/no_limit.rpt
	@if $(call power_summary,$(POWER_SELFTEST_DIR)/empty,$(POWER_LIMITS),$(POWER_SELFTEST_DIR)/empty.rpt,\
	  $(POWER_SELFTEST_DIR)/empty.tsv,); then echo "FAIL selftest: the report passed without session tables"; exit 1; fi
	grep '^FAIL missing input .*typical.txt' $(POWER_SELFTEST_DIR)/empty.rpt
	@echo "PASS selftest: the power report fails activity without clock nets, clk_dac at another period," \
	  "a missing SRAM limit and missing tables"
