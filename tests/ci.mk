# clocks as design.json lists them
CLOCK_PORTS ?= $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

# scan ports, held at 0 and left out of the equivalence check
SCAN_ENABLE = scan_en
SCAN_OUTPUTS = scan_out

.PHONY: check-tools equiv check-model check-floorplan check-floorplan-selftest signoff-function signoff-early ci

# executables and flow scripts that CI takes from the machine
check-tools:
	@missing=""; \
	for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) openroad signoff; do \
	  command -v $$tool > /dev/null || missing="$$missing $$tool"; \
	done; \
	test -f $(FLOW_HOME)/Makefile || missing="$$missing $(FLOW_HOME)/Makefile"; \
	if [ -n "$$missing" ]; then echo "not found:$$missing"; exit 1; fi; \
	echo "found: $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) openroad signoff $(FLOW_HOME)"

# equivalence of the placed netlist with the RTL
EQUIV_DIR = $(BUILD)/equiv

equiv: $(PLACED_ODB) $(SYNTH_NETLIST)
	$(run_equivalence)

# reference model: its own checks, and the committed cases as it writes them
CASES_COPY = $(BUILD)/cases_copy

check-model:
	timeout 1800 python3 model/check_encoder.py
	rm -rf $(CASES_COPY)
	mkdir -p $(CASES_COPY)/model $(CASES_COPY)/tests/cases
	cp model/*.py $(CASES_COPY)/model/
	timeout 600 python3 $(CASES_COPY)/model/make_cases.py
	test -n "$$(find tests/cases -type f)"
	diff -r tests/cases $(CASES_COPY)/tests/cases
	@echo "tests/cases: regenerated without a difference"

# floorplan and scan targets on the placed design
check_floorplan = env CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" FLOW_CONFIG=flow/config.mk \
  timeout 600 openroad -no_init -no_splash -threads $(THREADS) -exit flow/check_floorplan.tcl

# the placed design, or for an ECO its final layout, which has no placed stage
FLOORPLAN_CHECK_DEF = $(if $(ECO),$(BUILD)/final/$(DESIGN_TOP).def,$(BUILD)/placed.def)

check-floorplan: $(if $(ECO),$(BUILD)/final/$(DESIGN_TOP).gds,$(PLACED_ODB))
	status=0; CHECK_DEF=$(FLOORPLAN_CHECK_DEF) $(check_floorplan) > $(BUILD)/check_floorplan.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL) |passed, ' $(BUILD)/check_floorplan.log || tail -20 $(BUILD)/check_floorplan.log; \
	  exit $$status

check-floorplan-selftest: $(PLACED_ODB)
	python3 tests/check_floorplan_selftest.py $(BUILD)/placed.def $(BUILD)/floorplan_selftest -- $(check_floorplan)

# sign-off groups that CI runs, to which the bench's later checks are added
SIGNOFF_NAME = $(DESIGN_TOP)$(if $(ECO),_$(ECO))$(if $(ON),_$(ON))$(if $(VARIANT),_$(VARIANT))
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT ?= build/signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

signoff-function: $(if $(VARIANT),$(ECO_SOURCE)/design.json)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_function$(if $(VARIANT),_$(VARIANT))$(if $(ECO),_$(ECO)) \
	  -j $(THREADS)

# the same checks on each functional ECO's patched tree; a power recovery
# keeps the function and the tree of the ECO that it starts from
signoff-eco-function:
	status=0; \
	for eco in $(filter-out $(RECOVERY_ECOS),$(ECOS)); do \
	  $(MAKE) --no-print-directory ECO=$$eco eco-source || { status=1; continue; }; \
	  signoff run signoff/$(DESIGN_TOP)_$$eco.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_$${eco}_function \
	    -j $(THREADS) || status=1; \
	done; \
	exit $$status

signoff-early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(SIGNOFF_OUT)/ci_early$(if $(VARIANT),_$(VARIANT)) \
	  -j $(THREADS)

# the same steps on a variant of the block, as compact-place and so on
VARIANT_STEPS = $(foreach variant,$(VARIANTS),$(addprefix $(variant)-,place equiv signoff-early check-floorplan \
  check-floorplan-selftest))

.PHONY: $(VARIANT_STEPS)
$(VARIANT_STEPS):
	$(MAKE) --no-print-directory VARIANT=$(firstword $(subst -, ,$@)) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@)

# The mend on a variant with a patch of its own has a tree of its own:
# sign-off's function checks and the reset checks on it, as
# fast-eco3-signoff-function, and for the speed grade the own checks of its
# bench at its period. The mend on the power recovery and on the compact
# derivative takes the patches of ECO MEND_ECO alone at clk_dac's rated
# period, so its tree is that ECO's, whose checks run in the chain eco.
MEND_TREE_VARIANTS = $(foreach variant,$(VARIANTS),$(if $(VARIANT_PATCHES_$(variant)),$(variant)))
PATCHED_TREE_STEPS = $(foreach variant,$(MEND_TREE_VARIANTS),$(addprefix $(variant)-$(MEND_ECO)-,signoff-function \
  check-reset-hazards check-reset-hazards-selftest))
GRADE_STEPS = $(addprefix fast-$(MEND_ECO)-,check-bench-aim check-bench-aim-selftest bench-tail-selftest)
mend_word = $(word $(1),$(subst -, ,$(2)))

.PHONY: $(PATCHED_TREE_STEPS) $(GRADE_STEPS)
$(PATCHED_TREE_STEPS) $(GRADE_STEPS):
	$(MAKE) --no-print-directory VARIANT=$(call mend_word,1,$@) ECO=$(call mend_word,2,$@) \
	  $(patsubst $(call mend_word,1,$@)-$(call mend_word,2,$@)-%,%,$@)

# the reset checks bound into the RTL of a functional ECO, as eco3-check-reset-hazards
RESET_CHECK_STEPS = $(foreach eco,$(RESET_CHECK_ECOS),$(addprefix $(eco)-,check-reset-hazards check-reset-hazards-selftest))

.PHONY: $(RESET_CHECK_STEPS)
$(RESET_CHECK_STEPS):
	$(MAKE) --no-print-directory ECO=$(firstword $(subst -, ,$@)) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@)

CI_STEPS = signoff-function signoff-eco-function $(RESET_CHECK_STEPS) check-model check-random-start check-random-start-selftest place equiv signoff-early \
  check-floorplan check-floorplan-selftest placed-netlist check-scan-placed check-scan-placed-selftest \
  check-xprop-placed check-xprop-placed-selftest $(VARIANT_STEPS) $(PATCHED_TREE_STEPS) $(GRADE_STEPS)

# CI chains
# Steps that use one build folder run in one chain, in the order of
# CI_STEPS, because they remake and read the same stages and patched tree.
# A variant's steps use build/VARIANT, the mend's steps on a variant
# build/VARIANT-ECO, the function checks of the ECOs build/ECO, the standard
# block's function checks no build folder at all, and every other step
# build/rfdac.
CI_CHAIN_signoff-function = function
CI_CHAIN_signoff-eco-function = eco
$(foreach step,$(RESET_CHECK_STEPS),$(eval CI_CHAIN_$(step) = eco))
$(foreach step,$(PATCHED_TREE_STEPS) $(GRADE_STEPS),$(eval CI_CHAIN_$(step) = $(call mend_word,1,$(step))-$(call mend_word,2,$(step))))
ci_chain = $(or $(CI_CHAIN_$(1)),$(filter $(VARIANTS),$(firstword $(subst -, ,$(1)))),$(DESIGN_TOP))
chain_steps = $(foreach step,$(CI_STEPS),$(if $(filter $(1),$(call ci_chain,$(step))),$(step)))

# The chains with the most steps start first, since they take longest.
CI_CHAINS = $(shell printf '%s\n' $(foreach step,$(CI_STEPS),$(call ci_chain,$(step))) | sort | uniq -c | \
  sort -k1,1nr -k2,2 | awk '{ print $$2 }')

# Every step runs at CI_THREADS, and as many chains run at once as fit in
# the machine's threads.
CI_THREADS = 4
CI_JOBS = $(shell echo $$(( $$(nproc) / $(CI_THREADS) > 0 ? $$(nproc) / $(CI_THREADS) : 1 )))
CI_LOGS = build/ci
CI_CHAIN_TARGETS = $(addprefix ci-chain-,$(CI_CHAINS))

# Each step runs in a make of its own without the jobserver of the chains,
# so that it makes its stages one at a time, as make alone would. Python
# writes no byte code, because check-model would otherwise write
# model/__pycache__ while other chains copy and hash model/ for their
# patched trees. A step's log is printed whole when it ends, under a lock,
# so that the logs of steps that end together do not mix.
.PHONY: $(CI_CHAIN_TARGETS)
$(CI_CHAIN_TARGETS): ci-chain-%:
	@chain_start=$$(date +%s); \
	for step in $(call chain_steps,$*); do \
	  start=$$(date +%s); verdict=PASS; \
	  PYTHONDONTWRITEBYTECODE=1 MAKEFLAGS="$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))" \
	    $(MAKE) --no-print-directory THREADS=$(CI_THREADS) SIM_THREADS=$(CI_THREADS) $$step > $(CI_LOGS)/$$step.log 2>&1 \
	    || verdict=FAIL; \
	  seconds=$$(($$(date +%s) - start)); \
	  printf '%-36s %-4s %6d s  %s\n' $$step $$verdict $$seconds $* > $(CI_LOGS)/$$step.result; \
	  flock $(CI_LOGS) sh -c "echo '=== $$step: $$verdict in $$seconds s'; cat $(CI_LOGS)/$$step.log"; \
	done; \
	printf '%-36s %6d s\n' $* $$(($$(date +%s) - chain_start)) > $(CI_LOGS)/chain_$*.time

# Every step runs even after one fails, so that one failure hides no other.
# A step that left no verdict counts as failed.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@ci_start=$$(date +%s); \
	echo "=== $(words $(CI_STEPS)) steps in $(words $(CI_CHAINS)) chains, $(CI_JOBS) chains at once, $(CI_THREADS) threads a step"; \
	$(foreach chain,$(CI_CHAINS),echo "chain $(chain): $(strip $(call chain_steps,$(chain)))";) \
	$(MAKE) --no-print-directory -j$(CI_JOBS) $(CI_CHAIN_TARGETS) || echo "the make of the chains failed"; \
	echo "=== times"; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -s $(CI_LOGS)/$$step.result ]; then cat $(CI_LOGS)/$$step.result; else printf '%-36s FAIL no verdict\n' $$step; fi; \
	  grep -qs "^$$step  *PASS " $(CI_LOGS)/$$step.result || failed=$$((failed + 1)); \
	done; \
	echo "=== chains"; \
	for chain in $(CI_CHAINS); do \
	  if [ -s $(CI_LOGS)/chain_$$chain.time ]; then cat $(CI_LOGS)/chain_$$chain.time; else echo "$$chain did not end"; fi; \
	done; \
	printf '%-36s %6d s\n' total $$(($$(date +%s) - ci_start)); \
	echo "$$(($(words $(CI_STEPS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
