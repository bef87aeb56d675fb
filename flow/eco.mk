# A functional ECO: the released tree with eco/$(ECO).patch applied, its
# synthesis, the endpoints whose next state changed, their new fan-in cones,
# and those cones copied into the released routed database. The release is
# built first with its own sources and is never rebuilt from the patch. An
# ECO on another functional ECO takes that ECO's layout as the release, and
# the synthesis of that ECO's tree as the netlist that it compares with.
RELEASE_BUILD = $(BASE_BUILD)
RELEASE_RESULTS = $(CURDIR)/$(RELEASE_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/base
RELEASE_ODB = $(RELEASE_RESULTS)/6_final.odb
RELEASE_SYNTH = $(BASE_FUNCTION_BUILD)/synth/$(DESIGN_TOP).v
# On a derivative, its own patch comes after the ECO's, and the tree's bench
# runs at the derivative's period.
FUNCTION_PATCHES = $(BASE_PATCHES) eco/$(ECO).patch
SOURCE_PATCHES = $(FUNCTION_PATCHES) $(VARIANT_PATCHES_$(VARIANT))
SOURCE_FUNCTION = $(ECO)
SOURCE_PERIOD = $(filter-out 941,$(CLK_DAC_PERIOD_PS))
include flow/source.mk

# the release, built from its own tree in a make of its own, and the
# synthesis of its function where that is another build's
release:
	$(MAKE) --no-print-directory $(BASE_ARGS) THREADS=$(THREADS) final
	$(if $(filter-out $(BASE_BUILD),$(BASE_FUNCTION_BUILD)),$(MAKE) --no-print-directory $(BASE_FUNCTION_ARGS) THREADS=$(THREADS) synth)

$(RELEASE_ODB) $(RELEASE_SYNTH): release

# Every point whose function differs, found by the equivalence checker on
# the two synthesized netlists with registers paired by name.
CHANGE_POINTS = $(BUILD)/change_points.txt

$(STAMPS)/points.sha: FORCE $(SYNTH_NETLIST) release
	$(call input_hash,$(SYNTH_NETLIST) $(RELEASE_SYNTH) tools/equiv.mk tools/change_points_job.yaml tools/change_points.py,$(TOOL_VERSIONS))

$(CHANGE_POINTS): $(STAMPS)/points.sha
	$(call run_change_points,$(SYNTH_NETLIST),$(RELEASE_SYNTH),$(BUILD)/change_check,$@)

# the new fan-in cones of those points, from the new synthesis
ECO_CONES = $(BUILD)/cones.tsv

$(STAMPS)/cones.sha: FORCE $(CHANGE_POINTS)
	$(call input_hash,$(CHANGE_POINTS) $(RELEASE_SYNTH) $(SYNTH_NETLIST) flow/eco_cones.py,$(ECO) $(MACROS))

$(ECO_CONES): $(STAMPS)/cones.sha
	python3 flow/eco_cones.py $(RELEASE_SYNTH) $(SYNTH_NETLIST) $(CHANGE_POINTS) $@ \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --prefix $(ECO) | tee $(BUILD)/cones.log

# the ECO's goals for its sign-off configuration, from the cones and the
# final netlist of the layout that it starts from
ECO_GOALS = $(BUILD)/goals.txt

$(ECO_GOALS): $(ECO_CONES) flow/eco_goals.py flow/eco_cones.py
	python3 flow/eco_goals.py --cones $(ECO_CONES) --start $(RELEASE_BUILD)/final/$(DESIGN_TOP).v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) > $@.new
	mv $@.new $@
	cat $@

eco-goals: $(ECO_GOALS)

# The cones go into the released routed database, and the touched paths are
# then timed with extracted wires at SS and at FF, one corner a session. The
# final stage reads the result under the router's usual name.
ECO_DIR = $(BUILD)/eco
ECO_INPUTS = $(ECO_CONES) $(SDC_FILES) flow/eco_apply.tcl flow/eco_timing.tcl flow/eco_keepout.py flow/load_layout.tcl \
  tools/tools.mk

$(STAMPS)/eco.sha: FORCE $(ECO_CONES) release
	$(call input_hash,$(ECO_INPUTS) $(RELEASE_ODB),$(FILL_CELLS) $(ECO_HOLD_MARGIN_PS) $(TOOL_VERSIONS))

# hold margin of the repair on the new nets, below the flow's, so that no
# path of the release is held short of it
ECO_HOLD_MARGIN_PS = 5

$(TRIM_ODB): $(STAMPS)/eco.sha
	rm -rf $(ECO_DIR) $(RESULTS)/[5-6]_*
	mkdir -p $(ECO_DIR) $(RESULTS)
	cp $(RELEASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	$(RECORD_PYTHON) flow/eco_keepout.py --def $(RELEASE_BUILD)/final/$(DESIGN_TOP).def --tech-lef $(TECH_LEF) \
	  --cones $(ECO_CONES) --out $(ECO_DIR)/keepout.tsv
	$(call run_layout_script,flow/eco_apply.tcl,$(RELEASE_ODB),$(ECO_DIR)/eco.rpt,\
	  LAYOUT_CORNERS="slow fast" ECO_PATCH=$(ECO_CONES) ECO_PREFIX=$(ECO) ECO_ODB=$(ECO_DIR)/eco.odb \
	  ECO_KEEPOUT=$(ECO_DIR)/keepout.tsv \
	  FILL_CELLS="$(FILL_CELLS)" HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS))
	$(call run_layout_script,flow/eco_timing.tcl,$(ECO_DIR)/eco.odb,$(ECO_DIR)/timing_slow.rpt,\
	  REPORT_CORNER=slow ECO_PATCH=$(ECO_CONES) ECO_PREFIX=$(ECO))
	$(call run_layout_script,flow/eco_timing.tcl,$(ECO_DIR)/eco.odb,$(ECO_DIR)/timing_fast.rpt,\
	  REPORT_CORNER=fast ECO_PATCH=$(ECO_CONES) ECO_PREFIX=$(ECO))
	grep -v "^placed\|^removed\|^nets routed" $(ECO_DIR)/eco.rpt
	cat $(ECO_DIR)/timing_slow.rpt $(ECO_DIR)/timing_fast.rpt
	cp $(ECO_DIR)/eco.odb $@

eco: $(BUILD)/final/$(DESIGN_TOP).gds $(BUILD)/final/$(DESIGN_TOP).png

.PHONY: eco-source release eco eco-goals
