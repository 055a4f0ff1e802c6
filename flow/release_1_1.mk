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

# Point the design files of both levels at the patched tree
R11_DESIGNS := $(R11)/designs/dpd_path.json $(R11)/designs/dpd_top.json
$(R11)/designs/%.json: $(R11_TREE)/applied scripts/rebase_design.py
	mkdir -p $(@D)
	python3 scripts/rebase_design.py --tree $(R11_TREE) --plusarg +cases=$(R11_TREE)/tests/cases $(R11_TREE)/designs/$*.json > $@.new
	mv $@.new $@

# Write the patched partition's views, each corner in a session of its own
R11_PATH := $(R11)/dpd_path
$(R11_PATH)/views/$(PATH_SRAM)_%.lib: $(PATH_RESULTS)/views/$(PATH_SRAM)_%.lib
	mkdir -p $(@D)
	cp $< $@

$(R11_PATH)/views/dpd_path_views.sdc: $(PATH_RESULTS)/views/dpd_path_views.sdc
	mkdir -p $(@D)
	cp $< $@

R11_SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(R11_PATH)/views/$(PATH_SRAM)_$(corner).lib)
$(R11_PATH)/views/dpd_path_%.lib: $(R11_PATH)/6_final.odb flow/dpd_path/views.tcl $(R11_PATH)/views/dpd_path_views.sdc $(R11_SRAM_LIBS)
	PATH_RESULTS=$(R11_PATH) VIEW_CORNER=$* $(call layout,flow/dpd_path/views.tcl,$(R11_PATH)/views/dpd_path_$*.log)

$(R11_PATH)/views/dpd_path.lef: $(R11_PATH)/views/dpd_path_slow.lib

R11_PATH_VIEWS := $(foreach corner,slow typ fast,$(R11_PATH)/views/dpd_path_$(corner).lib) $(R11_PATH)/views/dpd_path.lef

# Take the top's routed files of release 1.0 unchanged
# The copies depend on a record of the files, so that no rule here can start
# the top's layout.
R11_TOP := $(R11)/dpd_top
R11_TOP_FILES := $(foreach extension,odb def v spef,$(R11_TOP)/6_final.$(extension))
$(R11_TOP)/release_1_0.sum: FORCE
	mkdir -p $(@D)
	cd $(TOP_RESULTS) && sha256sum $(notdir $(R11_TOP_FILES)) > $(abspath $@).new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(R11_TOP_FILES): $(R11_TOP)/release_1_0.sum
	cp $(TOP_RESULTS)/$(@F) $@

# Stream the top again with the patched partition as its child cell
$(R11_TOP)/6_final.gds: $(R11_TOP)/6_final.def $(R11_PATH)/6_final.gds $(R11_PATH)/views/dpd_path.lef flow/dpd_top/stream_gds.py
	$(call stream_top,$(R11_TOP)/6_final.def,$(R11_PATH)/views/dpd_path.lef,$(R11_PATH)/6_final.gds,$@)

# Hold the top's copies to release 1.0's files, byte for byte
# Release 1.1 reuses the top's layout with no ECO of its own, so this record
# of the reuse takes the place that a frozen table has at the partition.
r11_top_unchanged = for extension in def v spef; do \
		cmp $(1)/6_final.$$extension $(2)/6_final.$$extension || { echo "r11-top-unchanged: FAIL, $(2)/6_final.$$extension differs"; exit 1; }; \
	done; echo "r11-top-unchanged: PASS, the top's DEF, netlist and parasitics are release 1.0's"

r11-top-unchanged: $(R11_TOP_FILES)
	@$(call r11_top_unchanged,$(TOP_RESULTS),$(R11_TOP))

# See the comparison fail on a copy with one component moved
r11-top-unchanged-selftest: $(R11_TOP_FILES)
	rm -rf $(R11)/selftest_top && mkdir -p $(R11)/selftest_top
	cp $(R11_TOP)/6_final.v $(R11_TOP)/6_final.spef $(R11)/selftest_top/
	sed -E 's/^( *- u_path_a1 dpd_path \+ FIXED \( )([0-9]+)/\1\20/' $(R11_TOP)/6_final.def > $(R11)/selftest_top/6_final.def
	! cmp -s $(R11_TOP)/6_final.def $(R11)/selftest_top/6_final.def
	! ( $(call r11_top_unchanged,$(TOP_RESULTS),$(R11)/selftest_top) ) > $(R11)/selftest_top/check.log
	grep -q 'r11-top-unchanged: FAIL, .*6_final.def differs' $(R11)/selftest_top/check.log
	@echo "r11-top-unchanged selftest: the moved copy failed as expected"

# Build release 1.1's design files, layouts and views
r11-designs: $(R11_DESIGNS)
r11-layout: r11-designs r11-views r11-top

# Time release 1.1 flat, from the netlists and parasitics of its sign-off runs
R11_FLAT := $(R11)/flat
r11-flat:
	$(MAKE) flat-timing FLAT_RESULTS=$(R11_FLAT) \
		FLAT_PATH_NETLIST=$(BUILD)/signoff/dpd_path_eco/layout/final.v FLAT_PATH_SPEF_DIR=$(BUILD)/signoff/dpd_path_eco/parasitics \
		FLAT_TOP_NETLIST=$(BUILD)/signoff/dpd_top_eco/layout/final.v FLAT_TOP_SPEF_DIR=$(BUILD)/signoff/dpd_top_eco/parasitics

# Run the strict antenna deck and the density deck on release 1.1's GDS
r11-decks:
	$(MAKE) -k -j2 antenna-strict density DECK_LAYOUTS=$(R11)

# Run the own checks on release 1.1's netlists, layouts and flat timing
r11-own-checks:
	$(MAKE) own-checks OWN_STAGE=6_final OWN_PATH=$(R11_PATH) OWN_TOP=$(R11_TOP) \
		FLAT_RESULTS=$(R11_FLAT) OWN_CHECKS=$(R11)/own_checks
	$(MAKE) r11-top-unchanged

# Time release 1.1's outputs at the chip's load
r11-port-load:
	$(MAKE) port-load PORT_LOAD_OUT=$(R11)/port_load PORT_LOAD_PATH_VIEWS=$(R11_PATH)/views \
		PORT_LOAD_NETLIST=$(BUILD)/signoff/dpd_top_eco/layout/final.v PORT_LOAD_SPEF_DIR=$(BUILD)/signoff/dpd_top_eco/parasitics

# Collect the hand-off views of release 1.0 under its own name
handoff-release-1.0:
	$(MAKE) handoff-folder HANDOFF=$(BUILD)/handoff_release_1_0 HANDOFF_RELEASE=1.0

.PHONY: r11-trees r11-synth r11-designs r11-views r11-top r11-top-unchanged r11-top-unchanged-selftest r11-layout r11-flat r11-decks \
	r11-own-checks r11-port-load handoff-release-1.0

r11-trees: $(R11_TREE)/applied $(R11_RTL_TREE)/applied $(R11_TESTS_TREE)/applied
r11-synth: $(R11_SYNTH)/dpd_path.v
r11-views: $(R11_PATH_VIEWS)
r11-top: $(R11_TOP)/6_final.gds $(R11_TOP_FILES)

# Tests of release 1.1

R11_BENCH := $(abspath $(R11))/bench
R11_CASES_10 := $(addprefix tests/cases/,workload.expect.hex config_mix.expect.hex reset_traffic.expect.hex)

# Run a tree's testbench in its own bench folder: $(call r11_bench,tree,folder name)
# The file list names build/bench/models, so the tree's build/bench is linked to that folder.
r11_bench = mkdir -p $(R11_BENCH)/$(2) $(1)/build && ln -sfn $(R11_BENCH)/$(2) $(1)/build/bench && \
	BENCH_BUILD=$(R11_BENCH)/$(2) bash $(1)/tests/run_bench.sh

.PHONY: r11-tests r11-test r11-cross-new-bench r11-cross-old-bench

# Run all three
r11-tests: r11-test r11-cross-new-bench r11-cross-old-bench

# Run the model checks and the testbench on the tree with both patches
r11-test: $(R11_TREE)/applied
	@echo "r11-test: model checks and testbench of release 1.1, log in $(R11)/test.log"
	set -o pipefail; { (cd $(R11_TREE) && python3 -m pytest -q -p no:cacheprovider model) && \
		$(call r11_bench,$(R11_TREE),tree); } 2>&1 | tee $(R11)/test.log

# Run the new testbench on the release 1.0 RTL
# It must fail, and only on lanes where it expects -32767 and the RTL gives -32768. Replayed cases
# must fail on exactly the lines where the release 1.0 model differs from their vectors.
r11-cross-new-bench: $(R11_TESTS_TREE)/applied
	@echo "r11-cross-new-bench: release 1.1 testbench on the release 1.0 RTL, log in $(R11)/cross_new_bench.log"
	$(call r11_bench,$(R11_TESTS_TREE),tests_tree) > $(R11)/cross_new_bench.log 2>&1; \
		echo "testbench exit status $$?" >> $(R11)/cross_new_bench.log
	tail -3 $(R11)/cross_new_bench.log
	set -o pipefail; python3 scripts/clamp_cross.py judge --summary $(R11)/cross_new_bench.log \
		--logs $(R11_BENCH)/tests_tree/logs --cases $(R11_TESTS_TREE)/tests/cases --model model \
		--seen 8000 --wanted 8001 --must-fail test=clamp,xcheck --must-fail path:test=partition,seed=1 \
		--title r11-cross-new-bench | tee $(R11)/cross_new_judge.log

# Run the release 1.0 testbench on the new RTL and report the outcome
# Either outcome is reported. The target fails only when the testbench cannot run or fails on
# anything but a lane where it expects -32768 and the RTL gives -32767.
r11-cross-old-bench: $(R11_RTL_TREE)/applied $(R11_TREE)/applied
	@echo "r11-cross-old-bench: release 1.0 testbench on the release 1.1 RTL, log in $(R11)/cross_old_bench.log"
	$(call r11_bench,$(R11_RTL_TREE),rtl_tree) > $(R11)/cross_old_bench.log 2>&1; \
		echo "testbench exit status $$?" >> $(R11)/cross_old_bench.log
	tail -3 $(R11)/cross_old_bench.log
	set -o pipefail; { python3 scripts/clamp_cross.py count --value=-32768 \
		$(addprefix $(R11_RTL_TREE)/,$(R11_CASES_10)) && \
		python3 scripts/clamp_cross.py judge --summary $(R11)/cross_old_bench.log \
		--logs $(R11_BENCH)/rtl_tree/logs --cases $(R11_RTL_TREE)/tests/cases --model $(R11_TREE)/model \
		--seen 8001 --wanted 8000 --title r11-cross-old-bench; } | tee $(R11)/cross_old_judge.log
