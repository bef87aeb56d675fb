# The released tree with the patches SOURCE_PATCHES applied in turn, for a
# functional ECO or for a variant of the block with that ECO's function, and
# its test cases made again by the patched model. SOURCE_FUNCTION names the
# ECO whose function the tree has, and SOURCE_PERIOD, where given, the
# clk_dac period in ps at which the bench runs. FUNCTION_PATCHES, the first
# of them, give the function; a variant's own patch may come after them.
ECO_SOURCE = $(BUILD)/src
RELEASED_TREE = rtl tb model tests/cases design.json

# a copy of the released tree with patches: folder, patches
define patched_tree
	for patch in $(2); do test -s $$patch || { echo "no patch $$patch"; exit 1; }; done
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r rtl tb model design.json $(1)/
	cp -r tests/cases $(1)/tests/
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	python3 $(1)/model/make_cases.py > $(1)/cases.log
	python3 flow/eco_source.py $(1) $(SOURCE_PERIOD)
endef

SOURCE_INPUTS = $(SOURCE_PATCHES) $(shell find $(RELEASED_TREE) -type f | sort) flow/eco_source.py

$(STAMPS)/source.sha: FORCE
	$(call input_hash,$(SOURCE_INPUTS),$(SOURCE_FUNCTION) $(SOURCE_PERIOD))

$(ECO_SOURCE)/design.json: $(STAMPS)/source.sha
	$(call patched_tree,$(ECO_SOURCE),$(SOURCE_PATCHES))

# The tree with the function's patches alone: the function's own bench and
# model, which the own check of a speed grade's bench runs at the grade's
# period.
FUNCTION_SOURCE = $(BUILD)/src_function
FUNCTION_SOURCE_INPUTS = $(FUNCTION_PATCHES) $(shell find $(RELEASED_TREE) -type f | sort) flow/eco_source.py

$(STAMPS)/source_function.sha: FORCE
	$(call input_hash,$(FUNCTION_SOURCE_INPUTS),$(SOURCE_FUNCTION) $(SOURCE_PERIOD))

$(FUNCTION_SOURCE)/design.json: $(STAMPS)/source_function.sha
	$(call patched_tree,$(FUNCTION_SOURCE),$(FUNCTION_PATCHES))

eco-source: $(ECO_SOURCE)/design.json

.PHONY: eco-source

$(STAMPS)/synth.sha: $(ECO_SOURCE)/design.json

