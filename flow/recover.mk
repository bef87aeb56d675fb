# The power recovery: cells sized down or swapped to a higher threshold
# voltage where slack allows, on the routed database of the functional ECO
# BASE_ECO, which make first builds from its own tree.
BASE_RESULTS = $(CURDIR)/$(BASE_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/base
BASE_ODB = $(BASE_RESULTS)/6_final.odb
RECOVER_DIR = $(BUILD)/recover

base:
	$(MAKE) --no-print-directory ECO=$(BASE_ECO) THREADS=$(THREADS) final

$(BASE_ODB): base

# Each cell's slack through it, with its neighbours, in both modes at every
# corner, one session each: database, mode_corner, table
define cell_slack
	$(call run_layout_script,flow/recover_slack.tcl,$(1),$(3),REPORT_CORNER=$(lastword $(subst _, ,$(2))) \
	  REPORT_SDC=$(abspath $(dir $(SDC_FILE)))/rfdac_$(patsubst %_$(lastword $(subst _, ,$(2))),%,$(2)).sdc \
	  LAYOUT_LIBS_typical="$(TYPICAL_LIBS) $(MACRO_LIBS)" $(if $(filter func_slow,$(2)),REPORT_SLEW=1))
endef

RECOVER_VIEWS = $(foreach mode,func scan_shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
BASE_SLACK = $(foreach view,$(RECOVER_VIEWS),$(RECOVER_DIR)/base_slack_$(view).tsv)

$(STAMPS)/recover_slack.sha: FORCE base
	$(call input_hash,$(BASE_ODB) flow/recover_slack.tcl flow/load_layout.tcl $(SDC_FILES) tools/tools.mk,$(TOOL_VERSIONS))

$(RECOVER_DIR)/base_slack_%.tsv: $(STAMPS)/recover_slack.sha
	mkdir -p $(RECOVER_DIR)
	$(call cell_slack,$(BASE_ODB),$*,$@)

# The guards: setup slack at SS of 5% of the clock's period, 50.85 ps for
# clk_rx's 1.017 ns and so also clk_dac's 0.941 ns, and 500 ps in scan
# shift; hold slack at every corner no lower than 10 ps or the start's,
# with 5 ps in hand where a cell or a neighbour comes near it. The changes
# are made with 5 ps more setup slack than the guard, since the nets routed
# again moved slack by up to 2.3 ps once extracted.
SETUP_GUARD_PS = 50.85
SHIFT_GUARD_PS = 500
HOLD_FLOOR_PS = 10
HOLD_MARGIN_PS = 5
APPLY_MARGIN_PS = 5

# The classes of change: vt swaps a cell for its twin of a higher threshold
# voltage, down for a smaller drive of the flow's cells, xp for the kit's
# smallest drives, which synthesis leaves out to ease congestion and which a
# routed block can take. With RECOVER_REROUTE=1 a smaller cell whose pins the
# wires miss is kept and its nets routed again, else only cells whose wires
# still land are changed.
RECOVER_CLASSES ?= vt,down,xp
RECOVER_REROUTE ?= 1

# Nets routed again keep a quarter micron clear of every clock wire, on
# the layers where they were, so that no clock net's load changes.
CLOCK_BAND_UM ?= 0.25
RECOVER_ROUNDS = 1 2 3

# the candidates of one round, without the cells that broke a guard before:
# round, list of cells kept out
define recover_candidates
	python3 flow/recover_select.py --lef $(CELL_LEFS) --classes $(RECOVER_CLASSES) \
	  --slack $(foreach view,$(RECOVER_VIEWS),$(view)=$(RECOVER_DIR)/base_slack_$(view).tsv) \
	  --setup-guard-ps $(SETUP_GUARD_PS) --shift-guard-ps $(SHIFT_GUARD_PS) \
	  --hold-floor-ps $(HOLD_FLOOR_PS) --hold-margin-ps $(HOLD_MARGIN_PS) --fixed $(2) \
	  --out $(RECOVER_DIR)/round$(1)/selected.tsv --summary $(RECOVER_DIR)/round$(1)/candidates.txt
	$(RECORD_PYTHON) flow/recover_pins.py --def $(BASE_BUILD)/final/$(DESIGN_TOP).def --lef $(CELL_LEFS) \
	  --candidates $(RECOVER_DIR)/round$(1)/selected.tsv --out $(RECOVER_DIR)/round$(1)/candidates.tsv \
	  $(if $(filter 1,$(RECOVER_REROUTE)),--reroute --tech-lef $(TECH_LEF) --clock-band-um $(CLOCK_BAND_UM)) \
	  | tee -a $(RECOVER_DIR)/round$(1)/candidates.txt
endef

# one round: the changes, every cell's slack after them, and the guards
define recover_round
	mkdir -p $(RECOVER_DIR)/round$(1)
	$(call recover_candidates,$(1),$(RECOVER_DIR)/kept_out.txt)
	$(call run_layout_script,flow/recover_apply.tcl,$(BASE_ODB),$(RECOVER_DIR)/round$(1)/apply.rpt,\
	  ECO_PREFIX=$(ECO) RECOVER_CANDIDATES=$(RECOVER_DIR)/round$(1)/candidates.tsv \
	  RECOVER_CHANGES=$(RECOVER_DIR)/round$(1)/changes.tsv RECOVER_ODB=$(RECOVER_DIR)/round$(1)/recover.odb \
	  ECO_KEEPOUT=$(RECOVER_DIR)/keepout.tsv SETUP_GUARD_PS=$(SETUP_GUARD_PS) APPLY_MARGIN_PS=$(APPLY_MARGIN_PS) HOLD_FLOOR_PS=$(HOLD_FLOOR_PS) \
	  FILL_CELLS="$(FILL_CELLS)")
	cat $(RECOVER_DIR)/round$(1)/apply.rpt
	for view in $(RECOVER_VIEWS); do \
	  $(MAKE) --no-print-directory recover-slack SLACK_ODB=$(RECOVER_DIR)/round$(1)/recover.odb SLACK_VIEW=$$view \
	    SLACK_TABLE=$(RECOVER_DIR)/round$(1)/slack_$$view.tsv || exit 1; \
	done
endef

RECOVER_INPUTS = $(BASE_SLACK) $(BASE_ODB) $(BASE_BUILD)/final/$(DESIGN_TOP).def flow/recover_select.py \
  flow/recover_pins.py flow/recover_apply.tcl flow/recover_check.py flow/recover_slack.tcl flow/eco_keepout.py \
  flow/load_layout.tcl $(SDC_FILES) tools/tools.mk

$(STAMPS)/recover.sha: FORCE $(BASE_SLACK)
	$(call input_hash,$(RECOVER_INPUTS),$(RECOVER_CLASSES) $(RECOVER_REROUTE) $(CLOCK_BAND_UM) $(SETUP_GUARD_PS) $(SHIFT_GUARD_PS) \
	  $(HOLD_FLOOR_PS) $(HOLD_MARGIN_PS) $(APPLY_MARGIN_PS) $(FILL_CELLS) $(TOOL_VERSIONS))

# Up to three rounds: a cell that breaks a guard once the wires are
# extracted again is kept out of the next round, which starts afresh from
# the start's database. The last round must keep every guard.
$(TRIM_ODB): $(STAMPS)/recover.sha
	rm -rf $(RECOVER_DIR)/round* $(RECOVER_DIR)/kept_out.txt $(RESULTS)/[5-6]_*
	mkdir -p $(RESULTS)
	touch $(RECOVER_DIR)/kept_out.txt
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	awk 'NR > 1 && $$1 !~ /\\/ { print $$1 }' $(RECOVER_DIR)/base_slack_func_slow.tsv > $(RECOVER_DIR)/cells.txt
	$(RECORD_PYTHON) flow/eco_keepout.py --def $(BASE_BUILD)/final/$(DESIGN_TOP).def --tech-lef $(TECH_LEF) \
	  --cells $(RECOVER_DIR)/cells.txt --layers M2 M3 M4 M5 M6 M7 --out $(RECOVER_DIR)/keepout.tsv
	for round in $(RECOVER_ROUNDS); do \
	  $(MAKE) --no-print-directory recover-round ROUND=$$round || exit 1; \
	  if python3 flow/recover_check.py --views $(RECOVER_VIEWS) --before $(RECOVER_DIR)/base_slack \
	      --after $(RECOVER_DIR)/round$$round/slack --changes $(RECOVER_DIR)/round$$round/changes.tsv \
	      --setup-guard-ps $(SETUP_GUARD_PS) --shift-guard-ps $(SHIFT_GUARD_PS) --hold-floor-ps $(HOLD_FLOOR_PS) \
	      --worst-tolerance-ps 0.5 --violators $(RECOVER_DIR)/round$$round/violators.txt \
	      > $(RECOVER_DIR)/round$$round/check.txt; then \
	    cat $(RECOVER_DIR)/round$$round/check.txt; \
	    cp $(RECOVER_DIR)/round$$round/recover.odb $@; \
	    cp $(RECOVER_DIR)/round$$round/check.txt $(RECOVER_DIR)/check.txt; \
	    cp $(RECOVER_DIR)/round$$round/changes.tsv $(RECOVER_DIR)/changes.tsv; \
	    exit 0; \
	  fi; \
	  cat $(RECOVER_DIR)/round$$round/check.txt; \
	  test -s $(RECOVER_DIR)/round$$round/violators.txt || exit 1; \
	  cat $(RECOVER_DIR)/round$$round/violators.txt >> $(RECOVER_DIR)/kept_out.txt; \
	done; \
	echo "the guards still fail after the last round"; exit 1

recover-round:
	$(call recover_round,$(ROUND))

recover-slack:
	$(call cell_slack,$(SLACK_ODB),$(SLACK_VIEW),$(SLACK_TABLE))

recover: $(BUILD)/final/$(DESIGN_TOP).gds $(BUILD)/final/$(DESIGN_TOP).png

.PHONY: recover recover-round recover-slack

# The guard check must fail on a copy of the passing round's tables with one
# changed cell's setup slack at SS 1 ps below its guard, and on one with a
# changed cell's hold slack at FF 1 ps below its floor, each for that cell.
RECOVER_SELFTEST_DIR = $(RECOVER_DIR)/selftest

recover-check-selftest:
	@round=; \
	for candidate in $(RECOVER_ROUNDS); do \
	  if grep -qx "PASS every changed cell keeps its guards" $(RECOVER_DIR)/round$$candidate/check.txt 2> /dev/null; then \
	    round=$$candidate; break; \
	  fi; \
	done; \
	test -n "$$round" || { echo "FAIL selftest: no round of the recovery passed its guards"; exit 1; }; \
	rm -rf $(RECOVER_SELFTEST_DIR); \
	status=0; \
	for fault in setup hold; do \
	  mkdir -p $(RECOVER_SELFTEST_DIR)/$$fault; \
	  cp $(RECOVER_DIR)/round$$round/slack_* $(RECOVER_SELFTEST_DIR)/$$fault/; \
	  cell=$$(awk -F '\t' 'NR == 2 { print $$1 }' $(RECOVER_DIR)/round$$round/changes.tsv); \
	  if [ $$fault = setup ]; then view=func_slow; column=3; bound=$$(awk -v guard=$(SETUP_GUARD_PS) 'BEGIN { print guard - 1 }'); \
	  else view=func_fast; column=4; bound=$$(awk -v floor=$(HOLD_FLOOR_PS) 'BEGIN { print floor - 1 }'); fi; \
	  awk -F '\t' -v OFS='\t' -v cell="$$cell" -v column=$$column -v bound=$$bound \
	    '$$1 == cell { $$column = bound } { print }' $(RECOVER_DIR)/round$$round/slack_$$view.tsv \
	    > $(RECOVER_SELFTEST_DIR)/$$fault/slack_$$view.tsv; \
	  result=0; \
	  python3 flow/recover_check.py --views $(RECOVER_VIEWS) --before $(RECOVER_DIR)/base_slack \
	    --after $(RECOVER_SELFTEST_DIR)/$$fault/slack --changes $(RECOVER_DIR)/round$$round/changes.tsv \
	    --setup-guard-ps $(SETUP_GUARD_PS) --shift-guard-ps $(SHIFT_GUARD_PS) --hold-floor-ps $(HOLD_FLOOR_PS) \
	    --worst-tolerance-ps 0.5 --violators $(RECOVER_SELFTEST_DIR)/$$fault/violators.txt \
	    > $(RECOVER_SELFTEST_DIR)/$$fault/check.txt || result=$$?; \
	  if [ $$result -eq 1 ] && grep -qxF "$$cell" $(RECOVER_SELFTEST_DIR)/$$fault/violators.txt; then \
	    echo "PASS selftest: the guard check fails $$cell with its $$fault slack moved past the guard"; \
	  else \
	    echo "FAIL selftest: the guard check did not fail $$cell with its $$fault slack moved past the guard"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: recover-check-selftest

# What each class of change could give and gave, on the start's layout,
# wires and activity: every candidate of the classes swapped to its twin of
# least power with no timing guard at all, and each class of the changes
# made, alone.
RECOVER_BOUND_DIR = $(RECOVER_DIR)/bound
RECOVER_BOUNDS = vt vt,down vt,down,xp
NO_GUARD = -1e12

# swaps, folder, label
define power_with_swaps
	$(call power_session,typical,typical,$(TYPICAL_LIBS) $(MACRO_LIBS),$(2),LAYOUT_ODB=$(BASE_ODB) \
	  POWER_SCOPE=$(POWER_SCOPE) POWER_SAIF=$(BASE_BUILD)/power/activity.saif POWER_SWAPS=$(1)) \
	  || { tail -5 $(2)/typical.log; exit 1; }; \
	grep -q "^session complete" $(2)/typical.txt || { echo "the session for $(3) did not end"; exit 1; }; \
	base=$$(awk '/^design power/ { print $$6 }' $(BASE_BUILD)/power/sessions/typical.txt); \
	total=$$(sed -n 's/^total_mw //p' $(BASE_BUILD)/power/power.rpt); \
	awk -v label="$(3)" -v base=$$base -v total=$$total '/^masters swapped/ { swapped = $$3 } \
	  /^design power/ { saving = (base - $$6) * 1e3; \
	    printf "%-32s %6d cells, %.3f mW saved, %.2f mW in all\n", label, swapped, saving, total - saving }' \
	  $(2)/typical.txt | tee -a $(RECOVER_BOUND_DIR)/bounds.txt
endef

power-bound:
	@test -s $(BASE_BUILD)/power/activity.saif || $(MAKE) --no-print-directory ECO=$(BASE_ECO) power-report
	@test -s $(RECOVER_DIR)/changes.tsv || { echo "no changes of the recovery, make ECO=$(ECO) recover first"; exit 1; }
	rm -rf $(RECOVER_BOUND_DIR)
	mkdir -p $(RECOVER_BOUND_DIR)/made
	@for classes in $(RECOVER_BOUNDS); do \
	  folder=$(RECOVER_BOUND_DIR)/$$(echo $$classes | tr , _); \
	  mkdir -p $$folder; \
	  python3 flow/recover_select.py --lef $(CELL_LEFS) --classes $$classes \
	    --slack $(foreach view,$(RECOVER_VIEWS),$(view)=$(RECOVER_DIR)/base_slack_$(view).tsv) \
	    --setup-guard-ps=$(NO_GUARD) --shift-guard-ps=$(NO_GUARD) --hold-floor-ps=$(NO_GUARD) --hold-margin-ps 0 \
	    --out $$folder/candidates.tsv --summary $$folder/candidates.txt > /dev/null; \
	  awk -F '\t' -v OFS='\t' 'NR > 1 { split($$3, choices, ","); print $$1, $$2, choices[1] }' \
	    $$folder/candidates.tsv > $$folder/swaps.tsv; \
	  $(call power_with_swaps,$$folder/swaps.tsv,$$folder,$$classes with no guard); \
	done
	python3 flow/recover_classes.py --changes $(RECOVER_DIR)/changes.tsv --out $(RECOVER_BOUND_DIR)/made
	@for kind in vt in_place routed; do \
	  $(call power_with_swaps,$(RECOVER_BOUND_DIR)/made/$$kind.tsv,$(RECOVER_BOUND_DIR)/made/$$kind,made: $$kind); \
	done
	@cat $(RECOVER_DIR)/changes.tsv | tail -n +2 | cut -f 1-3 > $(RECOVER_BOUND_DIR)/made/all.tsv
	@$(call power_with_swaps,$(RECOVER_BOUND_DIR)/made/all.tsv,$(RECOVER_BOUND_DIR)/made/all,made: all)

.PHONY: power-bound
