include tools/sim.mk

VERIFY_DIR = $(BUILD)/verify
FINAL_NETLIST = $(BUILD)/final/$(DESIGN_TOP).v
CELL_MODELS = $(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v))
# A variant's tree may bring a macro model of its own, as the register-file
# derivative does.
MODEL_TREE = $(if $(VARIANT),$(ECO_SOURCE)/)
MODEL_LIST = $(MODEL_TREE)rtl/models.f
MACRO_MODELS = $(foreach macro,$(MACROS),$(MODEL_TREE)rtl/models/$(macro).v)
RTL_MODELS = $(addprefix $(MODEL_TREE),$(shell cat $(MODEL_LIST)))
SIM_LIMIT_S = 180

.PHONY: check-scan check-scan-selftest check-xprop check-xprop-selftest placed-netlist check-scan-placed \
  check-scan-placed-selftest check-xprop-placed check-xprop-placed-selftest check-random-start check-random-start-selftest

need_files = for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done
need_cell_models = test -n "$(CELL_MODELS)" || { echo "no cell models in $(KIT)/verilog/stdcell"; exit 1; }

# The kit's cell models come in RVT only, so the netlist copy names each
# cell's RVT twin, which has the same function.
rvt_copy = sed -E 's/^(\s*[A-Za-z]\w*)_ASAP7_75t_(L|SL)(\s)/\1_ASAP7_75t_R\3/' $(1) > $(2)

# scan shift through every chain: netlist, run folder, verdict options
SCAN_DIR = $(VERIFY_DIR)/scan
SCAN_SELFTEST_DIR = $(VERIFY_DIR)/scan_selftest
SCAN_BROKEN_CHAIN = 7

define scan_shift
	$(call rvt_copy,$(1),$(2)/netlist.v)
	python3 tests/scan/prepare_chains.py --netlist $(2)/netlist.v --chains $(SCAN_CHAIN_FILE) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --out $(2)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(2)/netlist.v tests/scan/scan_tb.sv > $(2)/files.f
	status=0; $(call simulate_netlist,scan_tb,$(2)/files.f,$(2),$(2)/sim.log,$(SIM_LIMIT_S)) || status=$$?; \
	  python3 tests/scan/scan_verdict.py --log $(2)/sim.log --status $$status --prepared $(2) $(3)
endef

# the shift on one netlist: netlist, run folder
define scan_check
	@$(check_simulator)
	@$(need_cell_models)
	@$(call need_files,$(1) $(SCAN_CHAIN_FILE) $(CELL_MODELS) $(MACRO_MODELS))
	rm -rf $(2)
	mkdir -p $(2)
	$(call scan_shift,$(1),$(2))
endef

# passes only if the shift fails the chain whose middle flop has its scan input tied low
define scan_selftest
	@$(check_simulator)
	@$(need_cell_models)
	@$(call need_files,$(1) $(SCAN_CHAIN_FILE) $(CELL_MODELS) $(MACRO_MODELS))
	rm -rf $(2)
	mkdir -p $(2)
	python3 tests/scan/break_chain.py --netlist $(1) --chains $(SCAN_CHAIN_FILE) \
	  --chain $(SCAN_BROKEN_CHAIN) --out $(2)/broken.v
	$(call scan_shift,$(2)/broken.v,$(2),--expect-broken $(SCAN_BROKEN_CHAIN))
endef

check-scan:
	$(call scan_check,$(FINAL_NETLIST),$(SCAN_DIR))

check-scan-selftest:
	$(call scan_selftest,$(FINAL_NETLIST),$(SCAN_SELFTEST_DIR))

# four-state runs of the X bench: design files, run folder, name, verdict options
XPROP_DIR = $(VERIFY_DIR)/xprop
XPROP_SELFTEST_DIR = $(VERIFY_DIR)/xprop_selftest

define xprop_rtl
	mkdir -p $(2)
	printf '%s\n' $(1) $(RTL_MODELS) tests/xcheck/xcheck_tb.sv > $(2)/files.f
	status=0; $(call simulate_rtl,xcheck_tb,$(2)/files.f,$(2),$(2)/sim.log,$(SIM_LIMIT_S)) || status=$$?; \
	  python3 tests/xcheck/xcheck_verdict.py --log $(2)/sim.log --status $$status --name '$(3)' $(4)
endef

# In the netlist each scan_out bit is the last flop of its chain, which in
# functional mode holds data path or register port state without a reset,
# so scan_out is watched in the RTL run alone.
define xprop_netlist
	mkdir -p $(2)
	$(call rvt_copy,$(1),$(2)/netlist.v)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(2)/netlist.v tests/xcheck/xcheck_tb.sv > $(2)/files.f
	status=0; $(call simulate_netlist,xcheck_tb,$(2)/files.f,$(2),$(2)/sim.log,$(SIM_LIMIT_S),+skip_scan_out) \
	  || status=$$?; \
	  python3 tests/xcheck/xcheck_verdict.py --log $(2)/sim.log --status $$status --name '$(3)'
endef

# the RTL and one netlist: netlist, run folder, name of the netlist
define xprop_check
	@$(check_simulator)
	@$(need_cell_models)
	@$(call need_files,$(RTL_FILES) $(MODEL_LIST) $(RTL_MODELS) $(1) $(CELL_MODELS) $(MACRO_MODELS))
	rm -rf $(2)
	$(call xprop_rtl,$(RTL_FILES),$(2)/rtl,rtl)
	$(call xprop_netlist,$(1),$(2)/netlist,$(3))
endef

# passes only if each fault makes the RTL run find X on a lane: fault name, run folder
define xprop_fault
	python3 tests/xcheck/inject_fault.py --fault $(1) --out $(2)/$(1) $(RTL_FILES)
	$(call xprop_rtl,$$(cat $(2)/$(1)/rtl_files.txt),$(2)/$(1),rtl with fault $(1),--expect-x)
endef

define xprop_selftest
	@$(check_simulator)
	@$(call need_files,$(RTL_FILES) $(MODEL_LIST) $(RTL_MODELS))
	rm -rf $(1)
	$(call xprop_fault,lane_reset,$(1))
	$(call xprop_fault,droop_mute,$(1))
endef

check-xprop:
	$(call xprop_check,$(FINAL_NETLIST),$(XPROP_DIR),final netlist)

check-xprop-selftest:
	$(call xprop_selftest,$(XPROP_SELFTEST_DIR))

# CI runs the shift and the four-state runs on the placed netlist, which has
# the scan chains from placement on, in run folders of the build.
PLACED_VERIFY_DIR = $(BUILD)/verify
PLACED_NETLIST = $(PLACED_VERIFY_DIR)/placed_netlist/$(DESIGN_TOP).v

# The netlist is written by a step of its own and never remade by the checks,
# so a missing one fails them. One older than the placed database is stale.
need_placed_netlist = $(call need_files,$(PLACED_NETLIST)); \
  test $(PLACED_NETLIST) -nt $(PLACED_ODB) || { echo "$(PLACED_NETLIST) is older than $(PLACED_ODB)"; exit 1; }

write_placed_netlist = NETLIST_DB=$(PLACED_ODB) NETLIST_FILE=$(PLACED_NETLIST) NETLIST_COPY=$(PLACED_NETLIST) NETLIST_DROP_PORTS=

placed-netlist:
	@$(call need_files,$(PLACED_ODB))
	rm -rf $(dir $(PLACED_NETLIST))
	mkdir -p $(dir $(PLACED_NETLIST))
	$(call run_layout_script,flow/write_netlist.tcl,$(PLACED_ODB),$(PLACED_NETLIST),$(write_placed_netlist))
	@$(call need_files,$(PLACED_NETLIST))

check-scan-placed:
	@$(need_placed_netlist)
	$(call scan_check,$(PLACED_NETLIST),$(PLACED_VERIFY_DIR)/scan)

check-scan-placed-selftest:
	@$(need_placed_netlist)
	$(call scan_selftest,$(PLACED_NETLIST),$(PLACED_VERIFY_DIR)/scan_selftest)

check-xprop-placed:
	@$(need_placed_netlist)
	$(call xprop_check,$(PLACED_NETLIST),$(PLACED_VERIFY_DIR)/xprop,placed netlist)

# the faults are in the RTL, so this is the selftest of make signoff in the build's folder
check-xprop-placed-selftest:
	$(call xprop_selftest,$(PLACED_VERIFY_DIR)/xprop_selftest)

# testbench runs as design.json lists them, each entry one word
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PLUSARGS = $(shell python3 -c 'import json; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
  print(" ".join(runs) if all(len(run.split()) == 1 for run in runs) else "")')

# The testbench from random register values: every run must pass and no
# assertion may fire. Run folder, RTL files, seeds of the start values,
# verdict options.
define random_start_runs
	mkdir -p $(1)
	printf '%s\n' $(2) $(BENCH_FILES) > $(1)/files.f
	: > $(1)/runs.tsv
	for seed in $(3); do \
	  for plusarg in $(BENCH_PLUSARGS); do \
	    name=$$(printf '%s' "$$plusarg" | sed -e 's/^+//' -e 's/[^A-Za-z0-9]/_/g')_seed$$seed; status=0; \
	    $(call simulate_random_start,$(BENCH_TOP),$(1)/files.f,$(1),$(1)/$$name.log,$(SIM_LIMIT_S),$$plusarg,$(DESIGN_TOP),$$seed) \
	      || status=$$?; \
	    printf '%s\t%s\t%s\n' $$name $(1)/$$name.log $$status >> $(1)/runs.tsv; \
	  done; \
	done
	python3 tests/random_start/assertion_verdict.py bench --runs $(1)/runs.tsv \
	  --expect-runs $(words $(foreach seed,$(3),$(BENCH_PLUSARGS))) $(4)
endef

RANDOM_START_SEEDS = 1 2 3
RANDOM_START_DIR = $(PLACED_VERIFY_DIR)/random_start
RANDOM_START_SELFTEST_DIR = $(PLACED_VERIFY_DIR)/random_start_selftest
FAULT_RUN_DIR = $(RANDOM_START_SELFTEST_DIR)/faults
UNGATED_DIR = $(RANDOM_START_SELFTEST_DIR)/ungated
ENCODER_FILES = rtl/encoder_node.v rtl/encoder.v
ASSERTION_FAULTS = states_in_range state_in_range upper_in_capacity forced_choice leaf_63_unused

check-random-start:
	@$(check_simulator)
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_PLUSARGS)" || { echo "design.json lists no RTL file, or no bench run of one word"; exit 1; }
	@$(call need_files,$(RTL_FILES) $(BENCH_FILES))
	rm -rf $(RANDOM_START_DIR)
	$(call random_start_runs,$(RANDOM_START_DIR),$(RTL_FILES),$(RANDOM_START_SEEDS))

# Passes only if each assertion is silent on a bad value injected before the
# reset and fires once on one injected after it, and if the testbench from a
# random start fails once the nodes' gate is taken out.
check-random-start-selftest:
	@$(check_simulator)
	@$(call need_files,$(RTL_FILES) $(BENCH_FILES) $(ENCODER_FILES))
	rm -rf $(RANDOM_START_SELFTEST_DIR)
	mkdir -p $(FAULT_RUN_DIR)
	printf '%s\n' $(ENCODER_FILES) tests/random_start/encoder_assertions_tb.sv > $(FAULT_RUN_DIR)/files.f
	: > $(FAULT_RUN_DIR)/runs.tsv
	for fault in $(ASSERTION_FAULTS); do \
	  for when in before after; do \
	    log=$(FAULT_RUN_DIR)/$${fault}_$$when.log; status=0; \
	    $(call simulate_rtl,encoder_assertions_tb,$(FAULT_RUN_DIR)/files.f,$(FAULT_RUN_DIR),$$log,$(SIM_LIMIT_S),+fault=$$fault +when=$$when) \
	      || status=$$?; \
	    printf '%s\t%s\t%s\t%s\n' $$fault $$when $$log $$status >> $(FAULT_RUN_DIR)/runs.tsv; \
	  done; \
	done
	python3 tests/random_start/assertion_verdict.py faults --runs $(FAULT_RUN_DIR)/runs.tsv --rtl $(ENCODER_FILES)
	python3 tests/xcheck/inject_fault.py --fault assertion_gate --out $(UNGATED_DIR) $(RTL_FILES)
	$(call random_start_runs,$(UNGATED_DIR),$$(cat $(UNGATED_DIR)/rtl_files.txt),1,--expect-fire states_in_range)

# The testbench with the checks of tb/rfdac_checks.sv bound in: no SRAM pin
# moves off a rising edge of its clock, and the answer that clk_cfg takes
# holds while its acknowledge is high. The checks reach inside the design, so
# they stay out of design.json and run here, on the RTL of the functional
# ECOs that carry them. Every run of design.json must pass with them silent.
# The self test runs the four sequences of the reset_dac run on the RTL of
# the layout that the ECO starts from, at the tree's clk_dac period, and each
# must catch its fault there.
RESET_CHECKS = tb/rfdac_checks.sv
RESET_CHECK_DIR = $(BUILD)/verify/reset_checks
RESET_SELFTEST_DIR = $(BUILD)/verify/reset_checks_selftest
RESET_SEQUENCES = chained short_pulse sram_pins torn_answer
RESET_PERIOD_ARG = $(if $(filter-out 941,$(CLK_DAC_PERIOD_PS)),$(comma)+period_ns=$(shell python3 -c 'print($(CLK_DAC_PERIOD_PS) / 1000)'))

# runs of the bench with the checks: folder, runs with their plusargs joined
# by commas
define reset_check_runs
	: > $(1)/runs.tsv
	for run in $(2); do \
	  name=$$(printf '%s' "$$run" | sed -e 's/,+cases=.*//' -e 's/^+test=reset_dac,+/+/' -e 's/^+//' -e 's/[^A-Za-z0-9]/_/g'); \
	  status=0; \
	  $(call simulate_zero_start,$(BENCH_TOP),$(1)/files.f,$(1),$(1)/$$name.log,$(SIM_LIMIT_S),$$(printf '%s' "$$run" | tr ',' ' ')) \
	    || status=$$?; \
	  printf '%s\t%s\t%s\n' $$name $(1)/$$name.log $$status >> $(1)/runs.tsv; \
	done
endef

check-reset-hazards: $(ECO_SOURCE)/design.json
	@$(check_simulator)
	@test -n "$(filter $(ECO),$(RESET_CHECK_ECOS))" || { echo "give ECO= one of $(RESET_CHECK_ECOS)"; exit 1; }
	rm -rf $(RESET_CHECK_DIR)
	mkdir -p $(RESET_CHECK_DIR)
	python3 tests/reset_checks.py files --tree $(ECO_SOURCE) --extra $(ECO_SOURCE)/$(RESET_CHECKS) > $(RESET_CHECK_DIR)/files.f
	python3 tests/reset_checks.py runs --tree $(ECO_SOURCE) > $(RESET_CHECK_DIR)/runs.txt
	$(call reset_check_runs,$(RESET_CHECK_DIR),$$(cat $(RESET_CHECK_DIR)/runs.txt))
	python3 tests/reset_checks.py pass --runs $(RESET_CHECK_DIR)/runs.tsv --expect-runs $$(wc -l < $(RESET_CHECK_DIR)/runs.txt)

check-reset-hazards-selftest: $(ECO_SOURCE)/design.json
	@$(check_simulator)
	@test -n "$(filter $(ECO),$(RESET_CHECK_ECOS))" || { echo "give ECO= one of $(RESET_CHECK_ECOS)"; exit 1; }
	$(MAKE) --no-print-directory $(BASE_FUNCTION_ARGS) eco-source
	rm -rf $(RESET_SELFTEST_DIR)
	mkdir -p $(RESET_SELFTEST_DIR)
	python3 tests/reset_checks.py files --tree $(ECO_SOURCE) --rtl-from $(BASE_FUNCTION_BUILD)/src \
	  --extra $(ECO_SOURCE)/$(RESET_CHECKS) > $(RESET_SELFTEST_DIR)/files.f
	$(call reset_check_runs,$(RESET_SELFTEST_DIR),$(foreach sequence,$(RESET_SEQUENCES),\
	  +test=reset_dac,+only=$(sequence),+cases=$(abspath $(ECO_SOURCE))/tests/cases/$(RESET_PERIOD_ARG)))
	python3 tests/reset_checks.py fail --runs $(RESET_SELFTEST_DIR)/runs.tsv
	! python3 tests/reset_checks.py pass --runs $(RESET_SELFTEST_DIR)/runs.tsv --expect-runs $(words $(RESET_SEQUENCES))

# The asynchronously asserted resets reach, through gates, only the data
# inputs of flip-flops in the final netlist: no SRAM pin, clock gate or
# output port. The self test reads the layout that the ECO starts from, whose
# clk_dac reset reaches the droop SRAMs' pins, and must fail there.
RESET_PATHS = python3 tests/reset_paths.py --lef $(CELL_LEFS) $(MACRO_LEFS) --

check-reset-paths: $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(RESET_PATHS) $(FINAL_DIR)/$(DESIGN_TOP).v

check-reset-paths-selftest: check-reset-paths
	@test -s $(BASE_BUILD)/final/$(DESIGN_TOP).v || { echo "no final netlist in $(BASE_BUILD)"; exit 1; }
	status=0; $(RESET_PATHS) $(BASE_BUILD)/final/$(DESIGN_TOP).v > $(BUILD)/reset_paths_selftest.txt || status=$$?; \
	cat $(BUILD)/reset_paths_selftest.txt; \
	test $$status -eq 1 && grep -q "^FAIL u_reset_dac.* on fakeram" $(BUILD)/reset_paths_selftest.txt
