# Release 1.1: the symmetric output clamp as an ECO on the release 1.0 layouts

R11 := $(BUILD)/release_1_1
R11_SOURCES := $(shell find rtl tb tests model designs -type f -not -name '*.pyc')
R11_RTL_PATCH := eco/rtl.patch
R11_TEST_PATCH := eco/tests.patch

# Patched copies of the sources
# tree has both patches, rtl_tree the RTL patch alone (the release 1.0
# testbench on the new RTL) and tests_tree the test patch alone (the new
# testbench on the release 1.0 RTL).
R11_TREE := $(R11)/tree
R11_RTL_TREE := $(R11)/rtl_tree
R11_TESTS_TREE := $(R11)/tests_tree

# Copy the sources and apply patches: $(call patched_tree,folder,patches)
patched_tree = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb tests model designs $(1)/ && \
	for patch in $(2); do echo "applying $$patch to $(1)"; patch -p1 -s -N -d $(1) < $$patch || exit 1; done && \
	touch $(1)/applied

$(R11_TREE)/applied: $(R11_RTL_PATCH) $(R11_TEST_PATCH) $(R11_SOURCES)
	$(call patched_tree,$(R11_TREE),$(R11_RTL_PATCH) $(R11_TEST_PATCH))

$(R11_RTL_TREE)/applied: $(R11_RTL_PATCH) $(R11_SOURCES)
	$(call patched_tree,$(R11_RTL_TREE),$(R11_RTL_PATCH))

$(R11_TESTS_TREE)/applied: $(R11_TEST_PATCH) $(R11_SOURCES)
	$(call patched_tree,$(R11_TESTS_TREE),$(R11_TEST_PATCH))

# Record the patched RTL, and touch the record only when it changes
$(R11)/rtl.sum: $(R11_RTL_TREE)/applied
	cd $(R11_RTL_TREE) && sha256sum $(PATH_RTL) > ../rtl.sum.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesize the patched partition as the equivalence reference
R11_SYNTH := $(R11)/synth_path
$(R11_SYNTH)/dpd_path.v: $(R11)/rtl.sum $(PATH_SDC) tools/synth.tcl designs/dpd_path.json $(PATH_SRAM_LIB)
	$(call synthesize_path,$(addprefix $(R11_RTL_TREE)/,$(PATH_RTL)),$(R11_SYNTH))

.PHONY: r11-trees r11-synth

r11-trees: $(R11_TREE)/applied $(R11_RTL_TREE)/applied $(R11_TESTS_TREE)/applied
r11-synth: $(R11_SYNTH)/dpd_path.v
