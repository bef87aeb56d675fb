SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN_TOP = rfdac
SECOND_ORDER_LEVELS ?= 6
THREADS ?= 8

# ECO=NAME builds the functional ECO of that name on the released layout,
# in build/NAME, from the released tree with the patch in eco/ applied. A
# functional ECO with ECO_START_NAME starts instead from the layout of that
# functional ECO, whose patch is applied first.
# ECO=NAME in RECOVERY_ECOS is the power recovery on the layout of the
# functional ECO BASE_ECO, with that ECO's function and sources, and an
# SLVT share no higher than that layout's.
# A functional ECO can also start from the routed database of another
# release that has the function of its start: ON=NAME names a power
# recovery (build/NAME-ECO), and VARIANT=NAME a derivative (build/NAME-ECO),
# whose settings, own patch and sign-off limits the ECO then keeps.
ECO ?=
ON ?=
RECOVERY_ECOS = eco2
ECO_START_eco3 = eco1
# the functional ECO whose function and tree a power recovery keeps
RECOVERY_FUNCTION = eco1
# functional ECOs whose bench has the reset checks of tb/rfdac_checks.sv
RESET_CHECK_ECOS = eco3
RECOVERY = $(filter $(ECO),$(RECOVERY_ECOS))
# the mend of the clk_dac reset faults, which every release handed off has,
# and the power recovery that it is also made on (make signoff)
MEND_ECO = eco3
MEND_ON = eco2
#
# VARIANT=NAME builds a derivative of the block in build/NAME, with the
# floorplan settings of that name in flow/variant.tcl and the function of
# the functional ECO VARIANT_FUNCTION, synthesized afresh from its tree.
VARIANT ?=
VARIANTS = compact fast regfile
VARIANT_FUNCTION = eco1
# A variant's own patch, applied after the function's patch. The speed
# grade's aims the bench's closing mute of a script with the script, at its
# period, and lengthens the model's tail (run record of the speed grade).
# The register-file derivative's holds each lane's cell-error table in four
# register files (plan, Register-file derivative).
VARIANT_PATCHES_fast = eco/fast.patch
VARIANT_PATCHES_regfile = eco/regfile.patch
LONG_TAIL_VARIANTS = fast
export RFDAC_VARIANT = $(VARIANT)
# clk_dac's period in ps, from the variant's settings, for the constraints
export CLK_DAC_PERIOD_PS := $(shell echo 'source flow/variant.tcl; puts $$::clk_dac_period_ps' | RFDAC_VARIANT=$(VARIANT) tclsh)
ifeq ($(CLK_DAC_PERIOD_PS),)
$(error flow/variant.tcl gives no clk_dac period for variant '$(VARIANT)')
endif
ifneq ($(ON),)
ifeq ($(filter $(ON),$(RECOVERY_ECOS)),)
$(error ON names a power recovery, one of $(RECOVERY_ECOS); a derivative is given as VARIANT)
endif
ifneq ($(VARIANT),)
$(error ON and VARIANT cannot be given together)
endif
ifeq ($(ECO),)
$(error ON names the start of a functional ECO, give ECO too)
endif
endif
ifneq ($(filter $(ECO),$(RECOVERY_ECOS)),)
ifneq ($(ON)$(VARIANT),)
$(error the power recovery $(ECO) takes neither ON nor VARIANT)
endif
else ifneq ($(ECO),)
ifneq ($(VARIANT),)
ifneq ($(ECO_START_$(ECO)),$(VARIANT_FUNCTION))
$(error ECO $(ECO) does not start from the function of the variants, $(VARIANT_FUNCTION))
endif
endif
ifneq ($(ON),)
ifneq ($(ECO_START_$(ECO)),$(RECOVERY_FUNCTION))
$(error ECO $(ECO) does not start from the function of the power recovery, $(RECOVERY_FUNCTION))
endif
endif
endif
# BASE_ARGS makes the layout that an ECO starts from, and BASE_FUNCTION_ARGS
# the tree and synthesis of that layout's function.
ifneq ($(VARIANT),)
ifeq ($(ECO),)
BUILD = build/$(VARIANT)
DESIGN_JSON = $(BUILD)/src/design.json
else
BUILD = build/$(VARIANT)-$(ECO)
BASE_ECO =
BASE_BUILD = build/$(VARIANT)
BASE_ARGS = ECO= ON= VARIANT=$(VARIANT)
BASE_FUNCTION_ARGS = $(BASE_ARGS)
BASE_FUNCTION_BUILD = $(BASE_BUILD)
BASE_PATCHES = eco/$(VARIANT_FUNCTION).patch
DESIGN_JSON = $(BUILD)/src/design.json
endif
else ifeq ($(ECO),)
BUILD ?= build/$(DESIGN_TOP)
DESIGN_JSON = design.json
else ifneq ($(filter $(ECO),$(RECOVERY_ECOS)),)
BUILD = build/$(ECO)
BASE_ECO = $(RECOVERY_FUNCTION)
BASE_BUILD = build/$(BASE_ECO)
BASE_ARGS = ECO=$(BASE_ECO) ON= VARIANT=
DESIGN_JSON = $(BASE_BUILD)/src/design.json
SLVT_LIMIT = 19.2
else
BASE_ECO = $(or $(ON),$(ECO_START_$(ECO)))
BUILD = build/$(if $(ON),$(ON)-)$(ECO)
BASE_BUILD = $(if $(BASE_ECO),build/$(BASE_ECO),build/$(DESIGN_TOP))
BASE_ARGS = ECO=$(BASE_ECO) ON= VARIANT=
# a power recovery has the function and tree of the ECO that it starts from
BASE_FUNCTION = $(if $(ON),$(RECOVERY_FUNCTION),$(BASE_ECO))
BASE_FUNCTION_ARGS = ECO=$(BASE_FUNCTION) ON= VARIANT=
BASE_FUNCTION_BUILD = $(if $(BASE_FUNCTION),build/$(BASE_FUNCTION),build/$(DESIGN_TOP))
BASE_PATCHES = $(if $(BASE_FUNCTION),eco/$(BASE_FUNCTION).patch)
DESIGN_JSON = $(BUILD)/src/design.json
endif
SYNTH_DIR = $(BUILD)/synth
STAMPS = $(BUILD)/stamps

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/equiv.mk

# sources and functional constraints as design.json lists them
design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(2)"))$(1)))' 2> /dev/null)
RTL_FILES ?= $(sort $(wildcard $(call design_field,["files"],$(DESIGN_JSON))))
SDC_FILE ?= $(firstword $(call design_field,["flow"]["sdc"],design.json))

# The functional constraints source their common part from their own folder
# and sdc.tcl from the sign-off install, so both folders are passed on.
SDC_FILES = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc)
SIGNOFF_SDC_DIR = /opt/signoff
export RFDAC_SDC_DIR = $(abspath $(dir $(SDC_FILE)))

# kit views, slow corner for synthesis
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LIBS = $(KIT)/lib/NLDM
TECH_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef
VT_TAGS = L R SL
SLOW_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
FAST_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
CELL_LEFS = $(foreach vt,$(VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# the table macros of the variant, from its settings
MACROS := $(shell echo 'source flow/variant.tcl; puts $$::macro_masters' | RFDAC_VARIANT=$(VARIANT) tclsh)
export RFDAC_MACROS = $(MACROS)
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_LIBS)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)

# DFFHQx4 and DFFLQx4 have no scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

.PHONY: all synth floorplan place cts route trim final report views image clean FORCE
all: place

# A stage reruns when the hash of its inputs changes. The stamp is rewritten
# only then, so make's dates follow content, not edits.
define input_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# synthesis
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk

$(STAMPS)/synth.sha: FORCE
	$(call input_hash,$(SYNTH_INPUTS),$(SECOND_ORDER_LEVELS) $(CLK_DAC_PERIOD_PS) $(DONT_USE_CELLS) $(SLOW_LIBS) $(MACRO_LIBS) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	test -n "$(RTL_FILES)" || { echo "design.json lists no RTL file that exists"; exit 1; }
	$(run_synthesis)

synth: $(SYNTH_NETLIST)

# floorplan and placement run the stock flow's own steps, with the hooks in flow/
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/base
REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN_TOP)/base
LOGS = $(ORFS_WORK)/logs/asap7/$(DESIGN_TOP)/base
# Fillers go in after routing, so they are plain fillers: decap cells
# there can break spacing to the wires.
FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  SDC_FILE=$(abspath $(SDC_FILE)) DONT_USE_CELLS="$(DONT_USE_CELLS)" FILL_CELLS="$(FILL_CELLS)" \
  PLACED_DEF=$(CURDIR)/$(BUILD)/placed.def $(PNR_FLOW_ARGS)

# the hooks after placement read these
export RFDAC_SDC = $(abspath $(SDC_FILE))
ifeq ($(ECO),)
export SCAN_CHAIN_FILE = $(CURDIR)/$(BUILD)/scan_chains.tsv
else
export SCAN_CHAIN_FILE = $(CURDIR)/build/$(or $(VARIANT),$(DESIGN_TOP))/scan_chains.tsv
endif

ifeq ($(ECO),)
ifneq ($(VARIANT),)
SOURCE_PATCHES = eco/$(VARIANT_FUNCTION).patch $(VARIANT_PATCHES_$(VARIANT))
FUNCTION_PATCHES = eco/$(VARIANT_FUNCTION).patch
SOURCE_FUNCTION = $(VARIANT_FUNCTION)
SOURCE_PERIOD = $(filter-out 941,$(CLK_DAC_PERIOD_PS))
include flow/source.mk
endif

FLOORPLAN_ODB = $(RESULTS)/2_floorplan.odb
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FILES) flow/config.mk flow/outline.tcl flow/variant.tcl flow/columns.tcl \
  flow/pins.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl tools/tools.mk

$(STAMPS)/floorplan.sha: FORCE $(SYNTH_NETLIST)
	$(call input_hash,$(FLOORPLAN_INPUTS),$(ORFS) $(TOOL_VERSIONS) $(VARIANT))

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sha $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[1-6]_*
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan

floorplan: $(FLOORPLAN_ODB)

PLACED_ODB = $(RESULTS)/3_place.odb
PLACE_INPUTS = $(FLOORPLAN_ODB) flow/config.mk flow/place.tcl flow/global_place_post.tcl flow/port_buffers.tcl flow/lanes.tcl \
  flow/lane_outputs.tcl flow/scan_stitch.tcl tools/tools.mk

$(STAMPS)/place.sha: FORCE $(FLOORPLAN_ODB)
	$(call input_hash,$(PLACE_INPUTS),$(ORFS) $(TOOL_VERSIONS))

$(PLACED_ODB): $(STAMPS)/place.sha $(FLOORPLAN_ODB)
	rm -f $(RESULTS)/[3-6]_* $(BUILD)/placed.def $(SCAN_CHAIN_FILE)
	$(ORFS) do-place
	test -s $(BUILD)/placed.def
	test -s $(SCAN_CHAIN_FILE)

place: $(PLACED_ODB) $(BUILD)/placed.png

# clock trees and timing repair at both corners
CTS_ODB = $(RESULTS)/4_cts.odb
CTS_DEF = $(BUILD)/cts/$(DESIGN_TOP).def
CTS_INPUTS = $(PLACED_ODB) $(SDC_FILES) flow/config.mk flow/variant.tcl flow/clock_prepare.tcl flow/clock_finish.tcl \
  flow/flow_exceptions.tcl flow/lanes.tcl flow/forwarding.tcl tools/tools.mk

$(STAMPS)/cts.sha: FORCE $(PLACED_ODB)
	$(call input_hash,$(CTS_INPUTS),$(ORFS) $(TOOL_VERSIONS))

$(CTS_ODB): $(STAMPS)/cts.sha $(PLACED_ODB)
	rm -f $(RESULTS)/[4-6]_* $(CTS_DEF)
	$(ORFS) do-cts
	$(call write_layout,$@,$(CTS_DEF))

cts: $(CTS_ODB)

# Global routing is judged before detailed routing starts: the run stops on
# any overflow left in the router's final congestion report, and
# flow/route_gate.tcl stops it where timing is far off.
define overflow_gate
	@awk '/Final congestion report/ { final = 1 } final && $$1 == "Total" { total = $$NF; found = 1; exit } \
	  END { if (!found) { print "no final congestion report in $(1)"; exit 1 } \
	    if (total != 0) { print "global route leaves " total " overflowing gcell edges, see $(1)"; exit 1 } \
	    print "global route: no overflow" }' $(1)
endef
ROUTE_ODB = $(RESULTS)/5_routed.odb
ROUTE_DEF = $(BUILD)/route/$(DESIGN_TOP).def
ROUTE_INPUTS = $(CTS_ODB) flow/config.mk flow/route_gate.tcl tools/tools.mk

$(STAMPS)/route.sha: FORCE $(CTS_ODB)
	$(call input_hash,$(ROUTE_INPUTS),$(ORFS) $(TOOL_VERSIONS))

$(ROUTE_ODB): $(STAMPS)/route.sha $(CTS_ODB)
	rm -f $(RESULTS)/[5-6]_* $(ROUTE_DEF)
	$(ORFS) do-5_1_grt
	$(call overflow_gate,$(LOGS)/5_1_grt.log)
	$(call run_layout_script,flow/route_gate.tcl,$(RESULTS)/5_1_grt.odb,$(REPORTS)/5_route_gate.rpt)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(RESULTS)/5_route.odb $@
	$(call write_layout,$@,$(ROUTE_DEF))

route: $(ROUTE_ODB)

# The forwarding chains are sized once more on the routed block, from the
# window slack of each candidate at SS and at FF in sessions of their own,
# then drivers left with slow slews at SS are sized up, and the changed cells
# are legalized and routed again each time. The final stage reads the result
# under the router's usual name.
TRIM_ODB = $(RESULTS)/5_route.odb
TRIM_DIR = $(BUILD)/trim
TRIM_INPUTS = $(ROUTE_ODB) $(SDC_FILES) flow/lane_trim.tcl flow/eco_slew.tcl flow/lanes.tcl flow/forwarding.tcl \
  flow/load_layout.tcl tools/tools.mk

$(STAMPS)/trim.sha: FORCE $(ROUTE_ODB)
	$(call input_hash,$(TRIM_INPUTS),$(FILL_CELLS) $(TOOL_VERSIONS))

$(TRIM_ODB): $(STAMPS)/trim.sha $(ROUTE_ODB)
	rm -rf $@ $(RESULTS)/6_* $(TRIM_DIR)
	mkdir -p $(TRIM_DIR)
	cp $(ROUTE_ODB) $(TRIM_DIR)/round0.odb
	$(call trim_round,0,1)
	$(call trim_round,1,2)
	$(call run_layout_script,flow/eco_slew.tcl,$(TRIM_DIR)/round2.odb,$(TRIM_DIR)/slew.rpt,\
	  LAYOUT_CORNERS=slow ECO_ODB=$@ FILL_CELLS="$(FILL_CELLS)")
	cat $(TRIM_DIR)/round*.rpt $(TRIM_DIR)/slew.rpt
	test -s $@

trim: $(TRIM_ODB)

# One round measures every candidate at SS and at FF and applies the best.
# A second round sizes again on the wires that the first one rerouted.
define trim_round
	$(call run_layout_script,flow/lane_trim.tcl,$(TRIM_DIR)/round$(1).odb,$(TRIM_DIR)/round$(1)_slow.tsv,TRIM_MODE=measure LAYOUT_CORNERS=slow)
	$(call run_layout_script,flow/lane_trim.tcl,$(TRIM_DIR)/round$(1).odb,$(TRIM_DIR)/round$(1)_fast.tsv,TRIM_MODE=measure LAYOUT_CORNERS=fast)
	$(call run_layout_script,flow/lane_trim.tcl,$(TRIM_DIR)/round$(1).odb,$(TRIM_DIR)/round$(2).rpt,\
	  TRIM_MODE=apply LAYOUT_CORNERS=slow TRIM_TABLES="$(TRIM_DIR)/round$(1)_slow.tsv $(TRIM_DIR)/round$(1)_fast.tsv" \
	  TRIM_ODB=$(TRIM_DIR)/round$(2).odb FILL_CELLS="$(FILL_CELLS)")
	test -s $(TRIM_DIR)/round$(2).odb
endef
else ifneq ($(RECOVERY),)
TRIM_ODB = $(RESULTS)/5_route.odb
include flow/recover.mk
else
TRIM_ODB = $(RESULTS)/5_route.odb
include flow/eco.mk
endif


# fill, the final report and the GDS
FINAL_DIR = $(BUILD)/final
FINAL_INPUTS = $(TRIM_ODB) flow/config.mk flow/final_setup.tcl tools/tools.mk

$(STAMPS)/final.sha: FORCE $(TRIM_ODB)
	$(call input_hash,$(FINAL_INPUTS),$(ORFS) $(TOOL_VERSIONS))

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(STAMPS)/final.sha $(TRIM_ODB)
	rm -f $(RESULTS)/6_* $(FINAL_DIR)/$(DESIGN_TOP).*
	$(ORFS) do-finish
	$(ORFS) do-gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN_TOP).def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN_TOP).v
	cp $(RESULTS)/6_final.gds $@

final: $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/$(DESIGN_TOP).png

$(FINAL_DIR)/$(DESIGN_TOP).png: $(FINAL_DIR)/$(DESIGN_TOP).gds flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  PICTURE_FILE=$@ openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1

# Clock, timing and cell figures of the final layout in both modes, and in
# func once more with the flow's exception on the lane clock pins, one corner
# a session; the scan chains traced against the chain file.
REPORT_DIR = $(FINAL_DIR)/reports
SHIFT_SDC = $(abspath $(dir $(SDC_FILE))rfdac_scan_shift.sdc)
REPORT_SCRIPTS = flow/clock_report.tcl flow/load_layout.tcl flow/lanes.tcl
report: $(foreach mode,func shift flow,$(foreach corner,slow fast,$(REPORT_DIR)/$(mode)_$(corner).rpt)) \
  $(REPORT_DIR)/scan.rpt

$(REPORT_DIR)/func_%.rpt: $(FINAL_DIR)/$(DESIGN_TOP).gds $(REPORT_SCRIPTS) $(SDC_FILES)
	mkdir -p $(REPORT_DIR)
	$(call run_layout_script,flow/clock_report.tcl,$(RESULTS)/6_final.odb,$@,REPORT_CORNER=$*)

$(REPORT_DIR)/shift_%.rpt: $(FINAL_DIR)/$(DESIGN_TOP).gds $(REPORT_SCRIPTS) $(SDC_FILES)
	mkdir -p $(REPORT_DIR)
	$(call run_layout_script,flow/clock_report.tcl,$(RESULTS)/6_final.odb,$@,REPORT_CORNER=$* REPORT_SDC=$(SHIFT_SDC))

$(REPORT_DIR)/flow_%.rpt: $(FINAL_DIR)/$(DESIGN_TOP).gds $(REPORT_SCRIPTS) flow/flow_exceptions.tcl $(SDC_FILES)
	mkdir -p $(REPORT_DIR)
	$(call run_layout_script,flow/clock_report.tcl,$(RESULTS)/6_final.odb,$@,REPORT_CORNER=$* REPORT_FLOW_EXCEPTIONS=1)

$(REPORT_DIR)/scan.rpt: $(FINAL_DIR)/$(DESIGN_TOP).gds flow/scan_check.tcl flow/lanes.tcl $(SCAN_CHAIN_FILE)
	mkdir -p $(REPORT_DIR)
	$(call run_layout_script,flow/scan_check.tcl,$(RESULTS)/6_final.odb,$@)

# picture of the placed design
image: $(BUILD)/placed.png

$(BUILD)/placed.png: $(PLACED_ODB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/placed.def PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  PICTURE_FILE=$@ openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# equivalence, own checks and the CI steps
include tests/ci.mk
include tests/verify.mk
include flow/reports.mk
include flow/views.mk
include flow/records.mk
include flow/power.mk
include flow/classes.mk
include tests/arrivals.mk
include tests/bench_aim.mk

clean:
	rm -rf $(BUILD)

FORCE:

# The whole sign-off run on the final layout, then the project's own checks.
# Every check runs, and the target fails if any of them failed.
OWN_CHECKS = report clock-report-selftest check-scan check-scan-selftest check-xprop check-xprop-selftest \
  lane-skew-report lane-skew-selftest cell-report cell-report-selftest check-floorplan power-report power-report-selftest \
  $(if $(filter-out 941,$(CLK_DAC_PERIOD_PS)),check-bench-aim check-bench-aim-selftest) \
  $(if $(filter $(VARIANT),$(LONG_TAIL_VARIANTS)),bench-tail-selftest)
SIGNOFF_RUN_OUT = build/signoff/$(SIGNOFF_NAME)
ECOS = eco1 eco2 eco3

# An ECO keeps the reports and every register's clock arrival of the layout
# it starts from.
ECO_CHECKS = check-eco-unchanged check-eco-unchanged-selftest check-eco-arrivals check-eco-arrivals-selftest \
  $(if $(RECOVERY),recover-check-selftest) \
  $(if $(filter $(ECO),$(RESET_CHECK_ECOS)),check-reset-hazards check-reset-hazards-selftest check-reset-paths \
  check-reset-paths-selftest)

# The releases handed off, each with its own configuration: the mend of the
# clk_dac reset faults, ECO MEND_ECO, on the routed database of each release
# with the function of release 1.1, that is release 1.1 itself, the power
# recovery MEND_ON and each variant. Each first builds the layout that it
# starts from; the earlier releases are signed off at their own commits.
HANDED_OFF = ECO=$(MEND_ECO),ON=,VARIANT= ECO=$(MEND_ECO),ON=$(MEND_ON),VARIANT= \
  $(foreach variant,$(VARIANTS),ECO=$(MEND_ECO),ON=,VARIANT=$(variant))

.PHONY: signoff signoff-layout own-checks
signoff:
	status=0; \
	for release in $(HANDED_OFF); do \
	  $(MAKE) --no-print-directory $$(echo $$release | tr , ' ') signoff-layout || status=1; \
	done; \
	exit $$status

# An own check that fails counts as a listed miss only where tb/pending has
# the row own:NAME:CHECK for this layout's configuration.
signoff-layout: final
	mkdir -p $(dir $(SIGNOFF_RUN_OUT))
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_RUN_OUT) -j $(THREADS) 2>&1 | tee $(SIGNOFF_RUN_OUT).log || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# the own checks alone, as after a sign-off run of one's own
own-checks: final
	status=0; \
	for check in $(OWN_CHECKS) $(if $(ECO),$(ECO_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check && continue; \
	  if grep -q "^own:$(SIGNOFF_NAME):$$check[[:space:]]" tb/pending; then \
	    echo "own check failed: $$check, a listed miss of $(SIGNOFF_NAME) in tb/pending"; \
	  else \
	    echo "own check failed: $$check"; status=1; \
	  fi; \
	done; \
	exit $$status

# The ECO leaves the lane outputs, the forwarding chains and the clock trees
# of the layout it starts from as they were: every figure of the per-lane
# skew reports and of the clock reports, tree and lane lines, within 0.5 ps
# of the start's, and for the power recovery the worst slack too.
UNCHANGED_PAIRS = $(foreach corner,ss ff,$(BASE_BUILD)/reports/lane_skew_$(corner).txt $(REPORT_OUT)/lane_skew_$(corner).txt) \
  $(foreach corner,slow fast,$(BASE_BUILD)/final/reports/func_$(corner).rpt $(REPORT_DIR)/func_$(corner).rpt)

check-eco-unchanged: report lane-skew-report
	$(MAKE) --no-print-directory $(BASE_ARGS) report lane-skew-report
	python3 tests/compare_reports.py --tolerance 0.5 $(if $(RECOVERY),--with-worst) $(UNCHANGED_PAIRS)

# must fail once one lane's clock C is 0.6 ps off in a copy of the report
check-eco-unchanged-selftest: check-eco-unchanged
	mkdir -p $(REPORT_OUT)/selftest
	awk '!done && $$1 == "ie" { $$5 = sprintf("%.1f", $$5 + 0.6); done = 1 } { print }' \
	  $(REPORT_DIR)/func_slow.rpt > $(REPORT_OUT)/selftest/func_slow_shifted.rpt
	status=0; python3 tests/compare_reports.py --tolerance 0.5 $(BASE_BUILD)/final/reports/func_slow.rpt \
	  $(REPORT_OUT)/selftest/func_slow_shifted.rpt > $(REPORT_OUT)/selftest/unchanged.txt || status=$$?; \
	cat $(REPORT_OUT)/selftest/unchanged.txt; \
	test $$status -eq 1 && grep -q "^  line .* against " $(REPORT_OUT)/selftest/unchanged.txt

# The clock report must fail once its limits lie below the built trees.
clock-report-selftest: $(FINAL_DIR)/$(DESIGN_TOP).gds $(REPORT_SCRIPTS)
	mkdir -p $(REPORT_DIR)/selftest
	status=0; \
	CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMIT=10 REPORT_CORNER=slow LAYOUT_CORNERS=slow LAYOUT_ODB=$(RESULTS)/6_final.odb \
	  LAYOUT_REPORT=$(REPORT_DIR)/selftest/func_slow.rpt LAYOUT_LIBS_slow="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  $(PNR_EXE) -threads $(THREADS) -exit flow/clock_report.tcl > $(REPORT_DIR)/selftest/func_slow.rpt.log 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "the clock report passed limits of 100 ps and 10 ps"; exit 1; }; \
	grep "^FAIL clk_dac insertion" $(REPORT_DIR)/selftest/func_slow.rpt; \
	grep "^FAIL clk_dac skew" $(REPORT_DIR)/selftest/func_slow.rpt

