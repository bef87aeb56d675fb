# Failing paths sorted into path classes, on the synthesized netlist and the
# final database of the layout in CLASS_BUILD, timed at this build's clk_dac
# period in both modes at SS and FF. make VARIANT=fast path-classes
# CLASS_BUILD=build/eco1 gives the speed grade's baseline.
CLASS_BUILD ?= $(BUILD)
CLASS_OUT = $(BUILD)/classes/$(notdir $(CLASS_BUILD))
CLASS_ODB = $(CLASS_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/base/6_final.odb
CLASS_CASES = $(foreach view,synth routed,$(foreach mode,func scan_shift,$(foreach corner,slow fast,$(view).$(mode).$(corner))))
class_word = $(word $(1),$(subst ., ,$(2)))

.PHONY: path-classes
path-classes: $(foreach case,$(CLASS_CASES),$(CLASS_OUT)/$(case).classes)
	head -n 7 $(CLASS_OUT)/*.classes

$(CLASS_OUT)/%.classes: FORCE
	mkdir -p $(CLASS_OUT)
	$(call run_layout_script,flow/grade_paths.tcl,$(CLASS_ODB),$(CLASS_OUT)/$*.txt,\
	  REPORT_CORNER=$(call class_word,3,$*) REPORT_SDC=$(dir $(abspath $(SDC_FILE)))rfdac_$(call class_word,2,$*).sdc \
	  DESIGN_TOP=$(DESIGN_TOP) $(if $(filter synth,$(call class_word,1,$*)),LAYOUT_NETLIST=$(CLASS_BUILD)/synth/$(DESIGN_TOP).v))
	cat $(CLASS_OUT)/$*.txt > $@
	python3 flow/path_classes.py $(CLASS_OUT)/$*.max.json >> $@
	echo hold >> $@
	python3 flow/path_classes.py $(CLASS_OUT)/$*.min.json >> $@
