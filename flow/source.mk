# The released tree with the patch SOURCE_PATCH applied, for a functional
# ECO or for a variant of the block with that ECO's function, and its test
# cases made again by the patched model. SOURCE_FUNCTION names the ECO
# whose function the tree has, and SOURCE_PERIOD, where given, the clk_dac
# period in ps at which the bench runs.
ECO_SOURCE = $(BUILD)/src
RELEASED_TREE = rtl tb model tests/cases design.json

SOURCE_INPUTS = $(SOURCE_PATCH) $(shell find $(RELEASED_TREE) -type f | sort) flow/eco_source.py

$(STAMPS)/source.sha: FORCE
	$(call input_hash,$(SOURCE_INPUTS),$(SOURCE_FUNCTION) $(SOURCE_PERIOD))

$(ECO_SOURCE)/design.json: $(STAMPS)/source.sha
	test -s $(SOURCE_PATCH) || { echo "no patch $(SOURCE_PATCH)"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(SOURCE_PATCH)
	python3 $(ECO_SOURCE)/model/make_cases.py > $(ECO_SOURCE)/cases.log
	python3 flow/eco_source.py $(ECO_SOURCE) $(SOURCE_PERIOD)

eco-source: $(ECO_SOURCE)/design.json

.PHONY: eco-source

$(STAMPS)/synth.sha: $(ECO_SOURCE)/design.json

