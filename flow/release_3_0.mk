# Release 3.0: the three-tap derivative at 133 MHz

R30 := $(BUILD)/release_3_0
R30_RTL_PATCH := eco/rtl_3_0.patch
R30_MODEL_PATCH := eco/model_3_0.patch
R30_BENCH_SOURCES := $(shell find tb_taps3 -type f 2>/dev/null)

# Patched trees
# rtl_tree has the RTL patches of releases 1.1, 1.3, 2.1 and 3.0; tree also
# has the test patches of releases 1.1 and 1.3, the model patch of release
# 3.0 and the release 3.0 testbench.
R30_TREE := $(R30)/tree
R30_RTL_TREE := $(R30)/rtl_tree
R30_RTL_PATCHES := $(R11_RTL_PATCH) $(R13_RTL_PATCH) $(R21_RTL_PATCH) $(R30_RTL_PATCH)
R30_PATCHES := $(R11_RTL_PATCH) $(R11_TEST_PATCH) $(R13_RTL_PATCH) $(R13_TEST_PATCH) $(R21_RTL_PATCH) \
	$(R30_RTL_PATCH) $(R30_MODEL_PATCH)

$(R30_RTL_TREE)/applied: $(R30_RTL_PATCHES) $(R11_SOURCES)
	$(call patched_tree,$(R30_RTL_TREE),$(R30_RTL_PATCHES))

$(R30_TREE)/applied: $(R30_PATCHES) $(R11_SOURCES) $(R30_BENCH_SOURCES)
	$(call patched_tree,$(R30_TREE),$(R30_PATCHES))
	cp -r tb_taps3 $(R30_TREE)/

.PHONY: r30-rtl-tree r30-tree

r30-rtl-tree: $(R30_RTL_TREE)/applied
r30-tree: $(R30_TREE)/applied

# Settings of both levels
# Both levels run the flow of release 2.1 at 133 MHz, with its spares and
# their clock gate. The partition takes the second budget set of release 3.0,
# derived from the flat runs of the first pass on the first set, the settings
# of three taps and the floorplan of two SRAM rows; the top
# takes the constraints of the earlier releases, since its ports and clock
# are theirs. The top's RTL takes the burst unpacking module of release 3.0
# ahead of the configuration decoder, which holds it.
R30_PATH := $(R30)/dpd_path
R30_SYNTH := $(R30)/synth_path
R30_TOP := $(R30)/dpd_top
R30_FIRST_SDC := constraints/dpd_path_3_0.sdc
R30_SDC := constraints/dpd_path_3_0_budget2.sdc
R30_PATH_SETUP := flow/dpd_path/setup_taps3.tcl
R30_TOP_SETUP := flow/dpd_top/setup_taps3.tcl
R30_TOP_FILES := $(patsubst rtl/config_decoder.sv,rtl/burst_unpack.sv rtl/config_decoder.sv,$(TOP_RTL))
# The top check's self-test writes its overflow into this gcell, in the middle
# of the upper channel (x = 1,447.20 to 1,487.04 um).
R30_OVERFLOW_BOX := (1464.0, 1700.0) - (1471.2, 1707.2)

R30_PATH_SETTINGS = PATH_RESULTS=$(R30_PATH) PATH_SYNTH=$(R30_SYNTH) PATH_SDC=$(R30_SDC) \
	PATH_RTL="$(addprefix $(R30_RTL_TREE)/,$(PATH_RTL))" PATH_SETTINGS=$(R30_PATH_SETUP) \
	PATH_FLOORPLAN=flow/dpd_path/floorplan_rows.tcl SPARE_CELLS=1 $(R21_PATH_CLOCK_SETTINGS)
R30_TOP_SETTINGS = TOP_RESULTS=$(R30_TOP) TOP_NETLIST=$(R30_TOP)/synth/dpd_top.v \
	TOP_RTL="$(addprefix $(R30_RTL_TREE)/,$(R30_TOP_FILES))" TOP_PARTITION_DB=$(R30_PATH)/2_pdn.odb \
	TOP_PARTITION_VIEWS=$(R30_PATH)/views TOP_PARTITION_GDS=$(R30_PATH)/6_final.gds SPARE_CELLS=1 SPARE_GAP_COLUMNS=1 \
	SPARE_CLOCK_GATE=1 TOP_SETTINGS=$(R30_TOP_SETUP) TOP_OVERFLOW_BOX="$(R30_OVERFLOW_BOX)" \
	TOP_PARTITION_CLOCK_BUFFER=sg13g2_buf_8 TOP_PARTITION_CLOCK_STAGES=2

.PHONY: r30-path-synth r30-top-synth r30-synth

# Synthesize both levels
r30-path-synth: $(R30_RTL_TREE)/applied
	$(MAKE) $(R30_PATH_SETTINGS) path-synth
	grep -h '^cells\|^registers\|^area' $(R30_SYNTH)/results.rpt

r30-top-synth: $(R30_RTL_TREE)/applied
	$(MAKE) $(R30_TOP_SETTINGS) top-synth

r30-synth: r30-path-synth r30-top-synth

.PHONY: r30-path-floorplan r30-path-pdn r30-path-place

# Lay out the partition through placement
r30-path-floorplan: $(R30_RTL_TREE)/applied
	$(MAKE) $(R30_PATH_SETTINGS) path-floorplan

r30-path-pdn: $(R30_RTL_TREE)/applied
	$(MAKE) $(R30_PATH_SETTINGS) path-pdn

r30-path-place: $(R30_RTL_TREE)/applied
	$(MAKE) $(R30_PATH_SETTINGS) path-place

.PHONY: r30-path-cts r30-path-grt r30-path

# Build the tree, route and write the views of the partition
r30-path-cts: $(R30_RTL_TREE)/applied
	$(MAKE) $(R30_PATH_SETTINGS) path-cts

r30-path-grt: $(R30_RTL_TREE)/applied
	$(MAKE) $(R30_PATH_SETTINGS) path-grt

r30-path: $(R30_RTL_TREE)/applied
	$(MAKE) $(R30_PATH_SETTINGS) path-route path-views

# Write the placed partition's views, for early runs of the tops that CI places before any routing
.PHONY: r30-placed-views
r30-placed-views: $(R30_RTL_TREE)/applied
	$(MAKE) $(R30_PATH_SETTINGS) path-placed-views

.PHONY: r30-top-channels r30-top-floorplan r30-top-place

# Route the sample buses through the empty top floorplan, then lay out the top
# The top reads the abstract of the partition's power-grid stage.
r30-top-channels: r30-path-pdn
	$(MAKE) $(R30_TOP_SETTINGS) top-channels

r30-top-floorplan: r30-path-pdn
	$(MAKE) $(R30_TOP_SETTINGS) top-floorplan

r30-top-place: r30-path-pdn
	$(MAKE) $(R30_TOP_SETTINGS) top-place

.PHONY: r30-top-cts r30-top-grt r30-top r30-layout

# Lay out the top again on the routed partition's views, to GDS
# These take the views that r30-path wrote and never start the partition's
# own rules, as r30-top-place does before the partition is routed.
r30-top-cts:
	$(MAKE) $(R30_TOP_SETTINGS) top-cts

r30-top-grt:
	$(MAKE) $(R30_TOP_SETTINGS) top-grt

r30-top: r30-path
	$(MAKE) $(R30_TOP_SETTINGS) top-route top-gds

r30-layout: r30-top

# Time each placed level by path class in the functional mode
R30_CLASSES = SIGNOFF_MODE=func CLASS_MARGIN=2.0

.PHONY: r30-path-classes r30-top-classes
r30-top-classes: LAYOUT_THREADS = 4

r30-path-classes:
	$(R30_CLASSES) CLASS_LEVEL=dpd_path PATH_RESULTS=$(R30_PATH) PATH_SDC=$(R30_SDC) PATH_SETTINGS=$(R30_PATH_SETUP) \
		$(call layout,flow/common/placed_classes.tcl,$(R30_PATH)/3_place_classes.log)

r30-top-classes:
	$(R30_CLASSES) CLASS_LEVEL=dpd_top TOP_RESULTS=$(R30_TOP) TOP_PARTITION_LEF=$(R30_TOP)/views/dpd_path.lef \
		TOP_SETTINGS=$(R30_TOP_SETUP) \
		$(call layout,flow/common/placed_classes.tcl,$(R30_TOP)/3_place_classes.log)

.PHONY: r30-ci-path r30-path-equiv-placed r30-ci-top r30-pictures

# Run release 3.0's leg of CI on the placed partition
r30-ci-path: $(R30_RTL_TREE)/applied
	$(MAKE) $(R30_PATH_SETTINGS) path-place
	$(MAKE) $(R30_PATH_SETTINGS) path-constraints
	$(MAKE) $(R30_PATH_SETTINGS) path-checks-selftest
	$(MAKE) $(R30_PATH_SETTINGS) check-floorplan
	$(MAKE) $(R30_PATH_SETTINGS) check-floorplan-selftest
	$(MAKE) $(R30_PATH_SETTINGS) path-equiv
	$(MAKE) r30-path-equiv-placed
	$(MAKE) $(R30_PATH_SETTINGS) check-sram-inputs

# Prove the placed netlist, with its port and repair buffers, equal to the RTL too
r30-path-equiv-placed:
	$(call equivalence,--top dpd_path --files $(R30_SYNTH)/files.f --netlist $(R30_PATH)/3_place.v \
		--stages $(R30_SYNTH)/stages --work $(R30_PATH)/equiv_placed --lib $(PATH_CELL_LIB) \
		--lib $(R30_PATH)/views/$(PATH_SRAM)_slow_1p08V_125C.lib --clock clk --constant scan_en=0 --remove-port scan_out)

# Route the empty top floorplan and hold the placed top to its floorplan
r30-ci-top: r30-path-pdn
	$(MAKE) $(R30_TOP_SETTINGS) top-channels
	$(MAKE) $(R30_TOP_SETTINGS) top-place
	$(MAKE) $(R30_TOP_SETTINGS) check-top-floorplan
	$(MAKE) $(R30_TOP_SETTINGS) check-top-floorplan-selftest

# Draw each placed level, with its spare clusters framed
doc/images/dpd_path_3_0_placed.png: $(R30_PATH)/3_place.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef,$@,$(R30)/picture_path_placed.log)

doc/images/dpd_top_3_0_placed.png: $(R30_TOP)/3_place.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(R30_TOP)/views/dpd_path.lef,$@,$(R30)/picture_top_placed.log)

# Draw each level routed, with its spare clusters framed
doc/images/dpd_path_3_0.png: $(R30_PATH)/6_final.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef,$@,$(R30)/picture_path.log)

doc/images/dpd_top_3_0.png: $(R30_TOP)/6_final.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(R30_PATH)/views/dpd_path.lef,$@,$(R30)/picture_top.log)

r30-pictures: doc/images/dpd_path_3_0_placed.png doc/images/dpd_top_3_0_placed.png doc/images/dpd_path_3_0.png doc/images/dpd_top_3_0.png

# Design files of both levels on release 3.0's tree
R30_DESIGNS := $(R30)/designs/dpd_path.json $(R30)/designs/dpd_top.json

$(R30)/designs/%.json: $(R30_TREE)/applied scripts/rebase_design.py
	mkdir -p $(@D)
	python3 scripts/rebase_design.py --tree $(R30_TREE) --plusarg +cases=$(R30_TREE)/tests/cases/taps3 \
		$(R30_TREE)/designs/$*_3_0.json > $@.new
	mv $@.new $@

.PHONY: r30-designs

r30-designs: $(R30_DESIGNS)

# Time release 3.0 flat, from the netlists and parasitics of its sign-off runs
# The partition's settings take the SRAM views from release 3.0's own folder.
R30_PERIOD := 7.519
R30_FLAT := $(R30)/flat
R30_FLAT_SETTINGS = FLAT_RESULTS=$(R30_FLAT) PATH_RESULTS=$(R30_PATH) FUNC_PERIOD_NS=$(R30_PERIOD) \
	FLAT_PATH_NETLIST=$(BUILD)/signoff/dpd_path_3_0/layout/final.v FLAT_PATH_SPEF_DIR=$(BUILD)/signoff/dpd_path_3_0/parasitics \
	FLAT_TOP_NETLIST=$(BUILD)/signoff/dpd_top_3_0/layout/final.v FLAT_TOP_SPEF_DIR=$(BUILD)/signoff/dpd_top_3_0/parasitics
R30_BUDGET_TABLE = python3 scripts/budget_table.py --runs $(R30_FLAT) --sdc $(R30_FIRST_SDC) --set-name second \
	--make-target "make r30-flat" --derive-command "make r30-budget-derive"

# Recorded runs whose flat timing each table shows
R30_FIRST_FLAT_RUN := run 038
R30_SECOND_FLAT_RUN := run 043

.PHONY: r30-flat r30-budget-table r30-budget-table-first r30-budget-derive

r30-flat:
	$(MAKE) flat-timing $(R30_FLAT_SETTINGS)

# Write the table of the second budget set against the flat runs of the layouts closed to it
r30-budget-table:
	$(R30_BUDGET_TABLE) --again "make r30-budget-table" --run "$(R30_SECOND_FLAT_RUN)" --budget $(R30_SDC) \
		--rst doc/budgets_3_0_second.rst

# Write the table of the first set against the flat runs of the first pass, with the second set beside it
# Both tables read build/release_3_0/flat, so the first one and the derivation
# hold only for run 038's layouts on the first set, built at commit d23d15b.
r30-budget-table-first:
	$(R30_BUDGET_TABLE) --again "make r30-budget-table-first" --run "$(R30_FIRST_FLAT_RUN)" --second $(R30_SDC) \
		--rst doc/budgets_3_0_flat.rst

# Derive the second budget set from the flat runs of the first pass, and write the table with it
# Its page names make r30-budget-table-first, so both targets write the same lines.
r30-budget-derive:
	$(R30_BUDGET_TABLE) --again "make r30-budget-table-first" --run "$(R30_FIRST_FLAT_RUN)" --derive $(R30_SDC) \
		--rst doc/budgets_3_0_flat.rst

.PHONY: handoff-release-3.0

# Hand-off settings of the three-tap releases, on release 3.0's second budget set
# $(call taps3_handoff,folder,release,partition,top,flat results,flat target,first-pass layouts)
taps3_handoff = HANDOFF=$(1) HANDOFF_RELEASE="$(2), three taps, 133 MHz" PATH_RESULTS=$(3) HANDOFF_TOP=$(4) \
	FLAT_RESULTS=$(5) PATH_SDC=$(R30_SDC) FUNC_PERIOD_NS=$(R30_PERIOD) HANDOFF_PERIOD=$(R30_PERIOD) \
	HANDOFF_SET=second HANDOFF_SET_SDC=$(R30_SDC) HANDOFF_BUDGET_OPTIONS="--sdc $(R30_FIRST_SDC) --make-target 'make $(6)'" \
	HANDOFF_PATH_FEEDS=signoff/dpd_path.feed_three_taps.toml HANDOFF_TOP_FEEDS=signoff/dpd_top.feed_three_taps.toml \
	HANDOFF_BASE_RST=doc/budgets_3_0_flat.rst HANDOFF_BASE_NAME=budgets_first.rst \
	HANDOFF_BASE_TEXT="first budget set against the flat slack of $(7), per port and context" \
	HANDOFF_BASE_README="gives the first set against the flat slack of $(7)"

# Collect the hand-off views of release 3.0 under its own name
handoff-release-3.0:
	$(MAKE) handoff-folder $(call taps3_handoff,$(BUILD)/handoff_release_3_0,3.0,$(R30_PATH),$(R30_TOP),$(R30_FLAT),r30-flat,the first pass's layouts)

.PHONY: r30-decks r30-spares r30-spares-selftest r30-own-checks r30-port-load r30-power-picture

# Run the strict antenna deck and the density deck on release 3.0's GDS
r30-decks:
	$(MAKE) -k -j2 antenna-strict density DECK_LAYOUTS=$(R30)

# Count the spares of each level and measure their reach
r30-spares:
	$(call check_spares,dpd_path,$(R30_PATH)/6_final.def,)
	$(call check_spares,dpd_top,$(R30_TOP)/6_final.def,$(R30_PATH)/views/dpd_path.lef)

r30-spares-selftest:
	$(call check_spares,dpd_path,$(R30_PATH)/6_final.def,) --selftest

# Run the own checks on release 3.0's netlists, layouts and flat timing
r30-own-checks:
	$(MAKE) own-checks OWN_STAGE=6_final OWN_PATH=$(R30_PATH) OWN_TOP=$(R30_TOP) \
		FLAT_RESULTS=$(R30_FLAT) OWN_CHECKS=$(R30)/own_checks OWN_PERIOD=$(R30_PERIOD) FUNC_PERIOD_NS=$(R30_PERIOD) \
		OWN_PATH_SCAN_BENCH=tests/scan/path_scan_taps3_tb.sv OWN_PATH_RESET_BENCH=tests/reset/path_reset_taps3_tb.sv
	$(MAKE) r30-spares
	$(MAKE) r30-spares-selftest

# Time release 3.0's outputs at the chip's load
r30-port-load:
	$(MAKE) port-load PORT_LOAD_OUT=$(R30)/port_load PORT_LOAD_PATH_VIEWS=$(R30_PATH)/views FUNC_PERIOD_NS=$(R30_PERIOD) \
		PORT_LOAD_NETLIST=$(BUILD)/signoff/dpd_top_3_0/layout/final.v PORT_LOAD_SPEF_DIR=$(BUILD)/signoff/dpd_top_3_0/parasitics

# Break release 3.0's workload power down as release 2.1's, from its sign-off folders
r30-power-picture:
	$(MAKE) power-picture power-picture-selftest POWER_RELEASE=3_0 POWER_TREE=$(R30_TREE) POWER_RTL_TREE=$(R30_RTL_TREE) \
		POWER_PERIOD=$(R30_PERIOD) POWER_SRAM_STATS=$(BUILD)/power_picture/sram_stats_3_0.txt \
		POWER_MONITOR_LIST=power/files_taps3.f \
		POWER_BENCH_ARGS="--bench-list tb_taps3/files.f --rtl-variable R30_RTL --cases tests/cases/taps3"
