include tools/sim.mk

VERIFY_DIR = build/verify
FINAL_NETLIST = $(BUILD)/final/$(DESIGN_TOP).v
CELL_MODELS = $(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS = $(foreach macro,$(MACROS),rtl/models/$(macro).v)
RTL_MODELS = $(shell cat rtl/models.f)
SIM_LIMIT_S = 180

.PHONY: check-scan check-scan-selftest check-xprop check-xprop-selftest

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

check-scan:
	@$(check_simulator)
	@$(need_cell_models)
	@$(call need_files,$(FINAL_NETLIST) $(SCAN_CHAIN_FILE) $(CELL_MODELS) $(MACRO_MODELS))
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(call scan_shift,$(FINAL_NETLIST),$(SCAN_DIR))

# passes only if the shift fails the chain whose middle flop has its scan input tied low
check-scan-selftest:
	@$(check_simulator)
	@$(need_cell_models)
	@$(call need_files,$(FINAL_NETLIST) $(SCAN_CHAIN_FILE) $(CELL_MODELS) $(MACRO_MODELS))
	rm -rf $(SCAN_SELFTEST_DIR)
	mkdir -p $(SCAN_SELFTEST_DIR)
	python3 tests/scan/break_chain.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --chain $(SCAN_BROKEN_CHAIN) --out $(SCAN_SELFTEST_DIR)/broken.v
	$(call scan_shift,$(SCAN_SELFTEST_DIR)/broken.v,$(SCAN_SELFTEST_DIR),--expect-broken $(SCAN_BROKEN_CHAIN))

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

check-xprop:
	@$(check_simulator)
	@$(need_cell_models)
	@$(call need_files,$(RTL_FILES) rtl/models.f $(RTL_MODELS) $(FINAL_NETLIST) $(CELL_MODELS) $(MACRO_MODELS))
	rm -rf $(XPROP_DIR)
	$(call xprop_rtl,$(RTL_FILES),$(XPROP_DIR)/rtl,rtl)
	$(call xprop_netlist,$(FINAL_NETLIST),$(XPROP_DIR)/netlist,final netlist)

# passes only if each fault makes the RTL run find X on a lane: fault name
define xprop_fault
	python3 tests/xcheck/inject_fault.py --fault $(1) --out $(XPROP_SELFTEST_DIR)/$(1) $(RTL_FILES)
	$(call xprop_rtl,$$(cat $(XPROP_SELFTEST_DIR)/$(1)/rtl_files.txt),$(XPROP_SELFTEST_DIR)/$(1),rtl with fault $(1),--expect-x)
endef

check-xprop-selftest:
	@$(check_simulator)
	@$(call need_files,$(RTL_FILES) rtl/models.f $(RTL_MODELS))
	rm -rf $(XPROP_SELFTEST_DIR)
	$(call xprop_fault,lane_reset)
	$(call xprop_fault,droop_mute)
