# Hand-off views of the routed block, written in a session for each corner
# and checked once they are all there.
VIEW_DIR ?= $(BUILD)/views
VIEW_WORK = $(VIEW_DIR)/work
VIEW_CHECK_DIR = $(VIEW_DIR)/check
VIEW_CORNERS = slow fast
VIEW_MODES = func scan_shift
VIEW_THREADS ?= 4
VIEW_TIMEOUT ?= 1800
VIEW_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
VIEW_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)
VIEW_DEF = $(FINAL_DIR)/$(DESIGN_TOP).def
SIGNOFF_REPORT ?= $(SIGNOFF_RUN_OUT)/report.json

# The router's own settings for the timing view stand in tools/.
VIEW_TIMING_HOOK ?= $(PNR_VIEW_TIMING_HOOK)

VIEW_LIB_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib)
VIEW_SPEF_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEW_SDC_FILES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).sdc))
VIEW_FILES = $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_LIB_FILES) $(VIEW_SPEF_FILES) $(VIEW_SDC_FILES) \
  $(VIEW_DIR)/$(DESIGN_TOP).gds $(VIEW_DIR)/$(DESIGN_TOP).v
VIEW_LANE_REPORTS = $(VIEW_DIR)/lane_skew_ss.txt $(VIEW_DIR)/lane_skew_ff.txt

.PHONY: check-views check-views-selftest

views: $(VIEW_FILES) $(VIEW_LANE_REPORTS)
	@$(MAKE) --no-print-directory check-views

# timing view, parasitics and, in the slow session, the abstract
$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DIR)/$(DESIGN_TOP).gds flow/write_views.tcl flow/load_layout.tcl $(SDC_FILES) \
  $(VIEW_TIMING_HOOK)
	mkdir -p $(VIEW_WORK)
	rm -f $@ $(VIEW_DIR)/$(DESIGN_TOP)_$*.spef $(if $(filter slow,$*),$(VIEW_DIR)/$(DESIGN_TOP).lef)
	$(call run_layout_script,flow/write_views.tcl,$(RESULTS)/6_final.odb,$(VIEW_WORK)/$(DESIGN_TOP)_$*,\
	  VIEW_CORNER=$* VIEW_SDC_DIR=$(abspath $(VIEW_WORK))/sdc_$* VIEW_LIB=$@ VIEW_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$*.spef \
	  $(if $(VIEW_TIMING_HOOK),VIEW_TIMING_HOOK=$(abspath $(VIEW_TIMING_HOOK))) \
	  $(if $(filter slow,$*),VIEW_LEF=$(VIEW_DIR)/$(DESIGN_TOP).lef))
	test -s $@
	test -s $(VIEW_DIR)/$(DESIGN_TOP)_$*.spef

$(VIEW_DIR)/$(DESIGN_TOP)_%.spef: $(VIEW_DIR)/$(DESIGN_TOP)_%.lib
	test -s $@

$(VIEW_DIR)/$(DESIGN_TOP).lef: $(VIEW_DIR)/$(DESIGN_TOP)_slow.lib
	test -s $@

$(VIEW_DIR)/$(DESIGN_TOP).gds $(VIEW_DIR)/$(DESIGN_TOP).v: $(VIEW_DIR)/%: $(FINAL_DIR)/%
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Plain constraints of each mode and corner, read on the final layout with
# the corner's parasitics in OpenROAD's timer, as at sign-off, so that the
# port delays resolve as they do there: mode, corner, output
define plain_sdc
	mkdir -p $(VIEW_WORK)
	VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$(2).spef \
	MODE_SDC=$(abspath $(dir $(SDC_FILE))$(DESIGN_TOP)_$(1).sdc) PLAIN_SDC=$(3) PLAIN_RAW=$(VIEW_WORK)/$(notdir $(3)).raw PLAIN_MODE=$(1) \
	PLAIN_CORNER=$(if $(filter slow,$(2)),SS,FF) \
	  timeout $(VIEW_TIMEOUT) openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/write_plain_sdc.tcl \
	  > $(VIEW_WORK)/$(notdir $(3)).log 2>&1 || { rm -f $(3); tail -30 $(VIEW_WORK)/$(notdir $(3)).log; exit 1; }
	test -s $(3)
endef

$(VIEW_DIR)/$(DESIGN_TOP)_func_%.sdc: $(VIEW_DIR)/$(DESIGN_TOP)_%.spef $(VIEW_DEF) flow/write_plain_sdc.tcl $(SDC_FILES)
	$(call plain_sdc,func,$*,$@)

$(VIEW_DIR)/$(DESIGN_TOP)_scan_shift_%.sdc: $(VIEW_DIR)/$(DESIGN_TOP)_%.spef $(VIEW_DEF) flow/write_plain_sdc.tcl $(SDC_FILES)
	$(call plain_sdc,scan_shift,$*,$@)

# per-lane skew report on the views' own parasitics
$(VIEW_DIR)/lane_skew_ss.txt: REPORT_SPEF = $(VIEW_DIR)/$(DESIGN_TOP)_slow.spef
$(VIEW_DIR)/lane_skew_ff.txt: REPORT_SPEF = $(VIEW_DIR)/$(DESIGN_TOP)_fast.spef
$(VIEW_DIR)/lane_skew_ss.txt: $(VIEW_DIR)/$(DESIGN_TOP)_slow.spef
$(VIEW_DIR)/lane_skew_ff.txt: $(VIEW_DIR)/$(DESIGN_TOP)_fast.spef
$(VIEW_LANE_REPORTS): $(VIEW_DEF) flow/lane_skew_report.tcl flow/lanes.tcl $(SDC_FILES)
	@$(call lane_skew,$(patsubst lane_skew_%.txt,%,$(notdir $@)),$(VIEW_DEF),$@)

# The check passes only when the session ends well and the report's last
# line is a PASS: part, report, timer, settings.
define check_views
{ status=0; rm -f $(2); \
  $(4) CHECK_PART=$(1) CHECK_TOP=$(DESIGN_TOP) CHECK_REPORT=$(2) \
    timeout $(VIEW_TIMEOUT) $(3) -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/check_views.tcl > $(2).log 2>&1 \
    || status=$$?; \
  grep -h '^\(PASS\|FAIL\) ' $(2) 2> /dev/null || true; \
  if [ $$status -ne 0 ] && ! tail -n 1 $(2) 2> /dev/null | grep -q '^FAIL '; then tail -n 20 $(2).log; fi; \
  [ $$status -eq 0 ] && tail -n 1 $(2) | grep -q '^PASS '; }
endef

# Flat timing holds the netlist, one corner's parasitics and one mode's
# plain SDC with the kit's and the SRAMs' Liberty, and nothing else. Its
# worst slack must be sign-off's, and its port figures are what the
# timing view on a black box must give.
# mode, corner, report, settings
check_flat = $(call check_views,flat,$(3),sta,CHECK_CORNER=$(2) CHECK_MODE=$(1) CHECK_LIBS="$(VIEW_LIBS_$(2))" \
  CHECK_NETLIST=$(VIEW_DIR)/$(DESIGN_TOP).v CHECK_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$(2).spef \
  CHECK_SDC=$(VIEW_DIR)/$(DESIGN_TOP)_$(1)_$(2).sdc CHECK_SIGNOFF=$(SIGNOFF_REPORT) $(4))

# corner, timing view, report
check_model = $(call check_views,model,$(3),sta,CHECK_CORNER=$(1) CHECK_LIBS="$(VIEW_LIBS_$(1))" CHECK_MODEL=$(2) \
  CHECK_NETLIST=$(VIEW_DIR)/$(DESIGN_TOP).v CHECK_SDC=$(VIEW_DIR)/$(DESIGN_TOP)_func_$(1).sdc \
  CHECK_FIGURES=$(VIEW_CHECK_DIR)/figures_$(1).tcl CHECK_WORK=$(VIEW_CHECK_DIR))

# abstract, report
check_abstract = $(call check_views,abstract,$(2),openroad,CHECK_LEF=$(1) CHECK_DEF=$(VIEW_DEF) \
  CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(CELL_LEFS) $(MACRO_LEFS)")

# every part, even when one fails
check-views:
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/figures_*.tcl
	@failed=0; \
	for file in $(VIEW_FILES) $(SIGNOFF_REPORT); do \
	  test -s $$file || { echo "FAIL missing view: $$file"; failed=1; }; \
	done; \
	$(call check_abstract,$(VIEW_DIR)/$(DESIGN_TOP).lef,$(VIEW_CHECK_DIR)/abstract.rpt) || failed=1; \
	$(foreach corner,$(VIEW_CORNERS), \
	  $(call check_flat,func,$(corner),$(VIEW_CHECK_DIR)/flat_func_$(corner).rpt,CHECK_FIGURES=$(VIEW_CHECK_DIR)/figures_$(corner).tcl) \
	    || failed=1; \
	  $(call check_flat,scan_shift,$(corner),$(VIEW_CHECK_DIR)/flat_scan_shift_$(corner).rpt) || failed=1; \
	  $(call check_model,$(corner),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib,$(VIEW_CHECK_DIR)/model_$(corner).rpt) || failed=1;) \
	if [ $$failed -eq 0 ]; then echo "PASS views: every part of the check passed"; \
	else echo "FAIL views: see $(VIEW_CHECK_DIR)"; fi; \
	exit $$failed

# One pin of the abstract is moved and one arc of the slow timing view is
# dropped, each in a copy, and the check must fail on each for that pin.
SELFTEST_VIEW_DIR = $(VIEW_CHECK_DIR)/selftest
MOVED_PIN = lane_qe_data[7]
DROPPED_ARC_PIN = rx_out[9]

check-views-selftest:
	@test -s $(VIEW_CHECK_DIR)/figures_slow.tcl || { echo "no flat figures in $(VIEW_CHECK_DIR), run make check-views first"; exit 1; }
	@mkdir -p $(SELFTEST_VIEW_DIR)
	@awk -v pin='$(MOVED_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" && !moved { $$2 = sprintf("%.3f", $$2 + 0.864); $$4 = sprintf("%.3f", $$4 + 0.864); moved = 1 } \
	  $$1 == "END" && $$2 == pin { inside = 0 } { print } END { exit !moved }' \
	  $(VIEW_DIR)/$(DESIGN_TOP).lef > $(SELFTEST_VIEW_DIR)/$(DESIGN_TOP).lef \
	  || { echo "FAIL selftest: no shape of $(MOVED_PIN) in $(VIEW_DIR)/$(DESIGN_TOP).lef"; exit 1; }
	@echo "$(MOVED_PIN) moved by 0.864 um in a copy of the abstract"
	@if $(call check_abstract,$(SELFTEST_VIEW_DIR)/$(DESIGN_TOP).lef,$(SELFTEST_VIEW_DIR)/abstract.rpt); then \
	  echo "FAIL selftest: the check passed a moved pin"; exit 1; fi
	@grep '^FAIL signal pins: ' $(SELFTEST_VIEW_DIR)/abstract.rpt | grep -qF '$(MOVED_PIN) (' \
	  || { echo "FAIL selftest: the abstract failed, but not on $(MOVED_PIN)"; exit 1; }
	@awk -v pin='pin("$(DROPPED_ARC_PIN)")' 'index($$0, pin) { inside = 1 } \
	  inside && !dropped && /timing\(\)/ { skipping = 1; depth = 0 } \
	  skipping { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0 && /\}/) { skipping = 0; dropped = 1 } next } \
	  { print } END { exit !dropped }' \
	  $(VIEW_DIR)/$(DESIGN_TOP)_slow.lib > $(SELFTEST_VIEW_DIR)/$(DESIGN_TOP)_slow.lib \
	  || { echo "FAIL selftest: no arc of $(DROPPED_ARC_PIN) in $(VIEW_DIR)/$(DESIGN_TOP)_slow.lib"; exit 1; }
	@echo "first arc of $(DROPPED_ARC_PIN) dropped from a copy of the slow timing view"
	@if $(call check_model,slow,$(SELFTEST_VIEW_DIR)/$(DESIGN_TOP)_slow.lib,$(SELFTEST_VIEW_DIR)/model_slow.rpt); then \
	  echo "FAIL selftest: the check passed a dropped arc"; exit 1; fi
	@grep '^FAIL rx_out ' $(SELFTEST_VIEW_DIR)/model_slow.rpt | grep -qF '$(DROPPED_ARC_PIN) ' \
	  || { echo "FAIL selftest: the timing view failed, but not on $(DROPPED_ARC_PIN)"; exit 1; }
	@echo "PASS selftest: the check fails a moved pin and a dropped arc"
