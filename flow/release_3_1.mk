# Release 3.1: the overrange and burst-complete flags as a metal-only ECO on release 3.0

R31 := $(BUILD)/release_3_1
R31_RTL_PATCH := eco/rtl_3_1.patch
R31_MODEL_PATCH := eco/model_3_1.patch
R31_BENCH_PATCH := eco/bench_3_1.patch

# Patched trees
# rtl_tree has release 3.0's RTL patches and release 3.1's, for synthesis and
# equivalence. tree also has release 3.0's test and model patches, release
# 3.1's model patch, and a copy of release 3.0's testbench with release 3.1's
# bench patch.
R31_TREE := $(R31)/tree
R31_RTL_TREE := $(R31)/rtl_tree
R31_RTL_PATCHES := $(R30_RTL_PATCHES) $(R31_RTL_PATCH)
R31_PATCHES := $(R30_PATCHES) $(R31_RTL_PATCH) $(R31_MODEL_PATCH)

$(R31_RTL_TREE)/applied: $(R31_RTL_PATCHES) $(R11_SOURCES)
	$(call patched_tree,$(R31_RTL_TREE),$(R31_RTL_PATCHES))

$(R31_TREE)/applied: $(R31_PATCHES) $(R31_BENCH_PATCH) $(R11_SOURCES) $(R30_BENCH_SOURCES)
	$(call patched_tree,$(R31_TREE),$(R31_PATCHES))
	cp -r tb_taps3 $(R31_TREE)/
	echo "applying $(R31_BENCH_PATCH) to $(R31_TREE)"
	patch -p1 -s -N -d $(R31_TREE) < $(R31_BENCH_PATCH)

.PHONY: r31-rtl-tree r31-tree

r31-rtl-tree: $(R31_RTL_TREE)/applied
r31-tree: $(R31_TREE)/applied

# Record the patched RTL of a level, and touch the record only when it changes
R31_TOP_FILES := $(R30_TOP_FILES)

$(R31)/%_rtl.sum: $(R31_RTL_TREE)/applied
	cd $(R31_RTL_TREE) && sha256sum $(if $(filter path,$*),$(PATH_RTL),$(R31_TOP_FILES)) > ../$*_rtl.sum.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesize both levels of the patched RTL as the equivalence references
# They take release 3.0's constraints and SRAM view, as its own synthesis did.
R31_PATH_SYNTH := $(R31)/synth_path
R31_TOP_SYNTH := $(R31)/synth_top
R31_SRAM_LIB := $(R30_PATH)/views/$(PATH_SRAM)_slow_1p08V_125C.lib

$(R31_PATH_SYNTH)/dpd_path.v: SYNTH_THREADS = 4
$(R31_PATH_SYNTH)/dpd_path.v: PATH_SDC = $(R30_SDC)
$(R31_PATH_SYNTH)/dpd_path.v: PATH_SRAM_LIB = $(R31_SRAM_LIB)
$(R31_PATH_SYNTH)/dpd_path.v: $(R31)/path_rtl.sum $(R30_SDC) tools/synth.tcl designs/dpd_path.json
	$(call synthesize_path,$(addprefix $(R31_RTL_TREE)/,$(PATH_RTL)),$(R31_PATH_SYNTH))

$(R31_TOP_SYNTH)/dpd_top.v: SYNTH_THREADS = 4
$(R31_TOP_SYNTH)/dpd_top.v: $(R31)/top_rtl.sum constraints/dpd_top.sdc tools/synth.tcl designs/dpd_top.json
	$(call synthesize_top,$(addprefix $(R31_RTL_TREE)/,$(R31_TOP_FILES)),$(R31_TOP_SYNTH))

.PHONY: r31-synth

r31-synth: $(R31_PATH_SYNTH)/dpd_path.v $(R31_TOP_SYNTH)/dpd_top.v

# Map the changed logic of a level onto release 3.0's spares
# Each flag's logic goes into as few clusters as the mix allows, chosen so
# that every register keeps a complete free cluster within the reach after a
# change. The registers of one new next state share a root net, which a
# spare drives in place of their data pins, and the new flops stay behind
# the spares' clock gate, which the patch opens on a tie-high. A pin joins
# only a routed net with a load to spare under the kit's fanout limit of 8.
R31_PATH_PATCH := $(R31)/spare_path/patch.txt
R31_TOP_PATCH := $(R31)/spare_top/patch.txt
R31_PATCH_SCRIPTS := scripts/spare_eco.py scripts/eco_cones.py scripts/netlist.py scripts/check_spares.py tools/spare_map.tcl
R31_SPARE_OPTIONS = --prefix eco31_ --root-targets --open-gate gate_spare_clock --max-fanout 8 --cluster-mix $(SPARE_MIX) \
	--reach-limit $(SPARE_ECO_MAX_DISTANCE) --lef $(SPARE_LEFS)
r31_path_patch = $(call spare_patch,dpd_path,$(R31_PATH_SYNTH)/dpd_path.v,$(R30_PATH),$(R31_SRAM_LIB),$(1)) $(R31_SPARE_OPTIONS)
r31_top_patch = $(call spare_patch,dpd_top,$(R31_TOP_SYNTH)/dpd_top.v,$(R30_TOP),$(R30_PATH)/views/dpd_path_slow.lib,$(1)) \
	$(R31_SPARE_OPTIONS) $(R30_PATH)/views/dpd_path.lef

$(R31_PATH_PATCH): $(R31_PATH_SYNTH)/dpd_path.v $(R30_PATH)/6_final.def $(R31_PATCH_SCRIPTS) flow/spares.mk
	$(call r31_path_patch,$(@D)) > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	cat $(@D)/patch.log

$(R31_TOP_PATCH): $(R31_TOP_SYNTH)/dpd_top.v $(R30_TOP)/6_final.def $(R31_PATCH_SCRIPTS) flow/spares.mk
	$(call r31_top_patch,$(@D)) > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	cat $(@D)/patch.log

# See the patch check fail on spoiled patches of both levels, and the
# cluster choice fail on a reach limit that the partition cannot keep
R31_REACH_SELFTEST := $(R31)/spare_selftest_reach
r31-patch-selftest: $(R31_PATH_SYNTH)/dpd_path.v $(R31_TOP_SYNTH)/dpd_top.v
	$(call r31_path_patch,$(R31)/spare_selftest_path) --selftest
	$(call r31_top_patch,$(R31)/spare_selftest_top) --selftest
	if $(call r31_path_patch,$(R31_REACH_SELFTEST)) --reach-limit 150 > $(R31_REACH_SELFTEST).log 2>&1; then \
		echo "spare_eco selftest: a reach limit of 150 um was kept, which must fail"; exit 1; fi
	grep "ERROR the new logic takes .* no choice of clusters keeps every register within 150 um" $(R31_REACH_SELFTEST).log

.PHONY: r31-patches r31-patch-selftest

r31-patches: $(R31_PATH_PATCH) $(R31_TOP_PATCH)

# Design files of both levels on the tree with every patch
R31_DESIGNS := $(R31)/designs/dpd_path.json $(R31)/designs/dpd_top.json

$(R31)/designs/%.json: $(R31_TREE)/applied scripts/rebase_design.py
	mkdir -p $(@D)
	python3 scripts/rebase_design.py --tree $(R31_TREE) --plusarg +cases=$(R31_TREE)/tests/cases/taps3_1 \
		$(R31_TREE)/designs/$*_3_1.json > $@.new
	mv $@.new $@

.PHONY: r31-designs

r31-designs: $(R31_DESIGNS)

# Rewire release 3.0's routed partition in metal, then write its views
# The sessions take release 3.0's constraints and settings of three taps.
R31_PATH := $(R31)/dpd_path
R31_TOP := $(R31)/dpd_top

$(R31_PATH)/6_final.odb: LAYOUT_THREADS = $(METAL_ECO_THREADS)
$(R31_PATH)/6_final.odb: METAL_ECO_PATH_ENV = PATH_SDC=$(R30_SDC) PATH_SETTINGS=$(R30_PATH_SETUP)
$(R31_PATH)/6_final.odb: $(R31_PATH_PATCH) $(R30_PATH)/6_final.odb $(R30_PATH)/6_final.def $(METAL_ECO_FILES) $(R30_PATH_SETUP)
	$(call metal_eco,dpd_path,$(R30_PATH),$(R31_PATH_PATCH),$(R31_PATH))

$(R31_PATH)/6_final.def $(R31_PATH)/6_final.v $(R31_PATH)/6_final.spef $(R31_PATH)/6_final.gds: $(R31_PATH)/6_final.odb

$(R31_PATH)/views/dpd_path_%.lib: LAYOUT_THREADS = $(METAL_ECO_THREADS)
$(R31_PATH)/views/dpd_path_%.lib: $(R31_PATH)/6_final.odb flow/dpd_path/views.tcl
	PATH_RESULTS=$(R31_PATH) PATH_SDC=$(R30_SDC) PATH_SETTINGS=$(R30_PATH_SETUP) VIEW_CORNER=$* \
		$(call layout,flow/dpd_path/views.tcl,$(R31_PATH)/views/dpd_path_$*.log)

$(R31_PATH)/views/dpd_path.lef: $(R31_PATH)/views/dpd_path_slow.lib

R31_PATH_VIEWS := $(foreach corner,slow typ fast,$(R31_PATH)/views/dpd_path_$(corner).lib) $(R31_PATH)/views/dpd_path.lef

# Rewire release 3.0's routed top in metal, streamed with release 3.1's partition
$(R31_TOP)/6_final.odb: LAYOUT_THREADS = $(METAL_ECO_THREADS)
$(R31_TOP)/6_final.odb: METAL_ECO_PARTITION = $(R31_PATH)
$(R31_TOP)/6_final.odb: METAL_ECO_TOP_ENV = TOP_SETTINGS=$(R30_TOP_SETUP)
$(R31_TOP)/6_final.odb: $(R31_TOP_PATCH) $(R30_TOP)/6_final.odb $(R30_TOP)/6_final.def $(R31_PATH_VIEWS) $(R31_PATH)/6_final.gds \
		$(METAL_ECO_FILES) flow/dpd_top/stream_gds.py $(R30_TOP_SETUP)
	$(call metal_eco,dpd_top,$(R30_TOP),$(R31_TOP_PATCH),$(R31_TOP))

$(R31_TOP)/6_final.def $(R31_TOP)/6_final.v $(R31_TOP)/6_final.spef $(R31_TOP)/6_final.gds: $(R31_TOP)/6_final.odb

.PHONY: r31-path r31-top r31-layout

r31-path: $(R31_PATH)/6_final.gds $(R31_PATH_VIEWS)
r31-top: r31-path $(R31_TOP)/6_final.gds
r31-layout: r31-top

# Time release 3.1 flat, from the netlists and parasitics of its sign-off runs
# Four contexts, both corners and both modes, with each level's mean clock
# arrival, as release 3.0.
R31_FLAT := $(R31)/flat
R31_FLAT_SETTINGS = FLAT_RESULTS=$(R31_FLAT) PATH_RESULTS=$(R31_PATH) FUNC_PERIOD_NS=$(R30_PERIOD) \
	FLAT_PATH_NETLIST=$(BUILD)/signoff/dpd_path_3_1/layout/final.v FLAT_PATH_SPEF_DIR=$(BUILD)/signoff/dpd_path_3_1/parasitics \
	FLAT_TOP_NETLIST=$(BUILD)/signoff/dpd_top_3_1/layout/final.v FLAT_TOP_SPEF_DIR=$(BUILD)/signoff/dpd_top_3_1/parasitics

.PHONY: r31-flat r31-decks r31-spares r31-spares-selftest r31-own-checks r31-port-load

r31-flat:
	$(MAKE) flat-timing $(R31_FLAT_SETTINGS)

# Run the strict antenna deck and the density deck on release 3.1's GDS
r31-decks:
	$(MAKE) -k -j2 antenna-strict density DECK_LAYOUTS=$(R31)

# Count the spares taken into use and those still free, and measure the free clusters' reach
r31-spares:
	$(call check_spares_in_use,dpd_path,$(R31_PATH)/6_final.def,,$(R30_PATH)/6_final.def)
	$(call check_spares_in_use,dpd_top,$(R31_TOP)/6_final.def,$(R31_PATH)/views/dpd_path.lef,$(R30_TOP)/6_final.def)

# See the spare check fail on spoiled copies of the rewired partition
r31-spares-selftest:
	$(call check_spares_in_use,dpd_path,$(R31_PATH)/6_final.def,,$(R30_PATH)/6_final.def) --selftest

# Run the own checks on release 3.1's netlists, layouts and flat timing
r31-own-checks:
	$(MAKE) own-checks OWN_STAGE=6_final OWN_PATH=$(R31_PATH) OWN_TOP=$(R31_TOP) \
		FLAT_RESULTS=$(R31_FLAT) OWN_CHECKS=$(R31)/own_checks OWN_PERIOD=$(R30_PERIOD) FUNC_PERIOD_NS=$(R30_PERIOD) \
		OWN_PATH_SCAN_BENCH=tests/scan/path_scan_taps3_tb.sv OWN_PATH_RESET_BENCH=tests/reset/path_reset_taps3_tb.sv
	$(MAKE) r31-spares
	$(MAKE) r31-spares-selftest
	$(MAKE) r31-patch-selftest

# Time release 3.1's outputs at the chip's load
r31-port-load:
	$(MAKE) port-load PORT_LOAD_OUT=$(R31)/port_load PORT_LOAD_PATH_VIEWS=$(R31_PATH)/views FUNC_PERIOD_NS=$(R30_PERIOD) \
		PORT_LOAD_NETLIST=$(BUILD)/signoff/dpd_top_3_1/layout/final.v PORT_LOAD_SPEF_DIR=$(BUILD)/signoff/dpd_top_3_1/parasitics

# Draw each routed level with its spares in use and their new nets
doc/images/dpd_path_3_1.png: $(R31_PATH)/6_final.def $(R31_PATH_PATCH) $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef,$@,$(R31)/picture_path.log,$(R31_PATH_PATCH))

doc/images/dpd_top_3_1.png: $(R31_TOP)/6_final.def $(R31_TOP_PATCH) $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(R31_PATH)/views/dpd_path.lef,$@,$(R31)/picture_top.log,$(R31_TOP_PATCH))

.PHONY: r31-pictures

r31-pictures: doc/images/dpd_path_3_1.png doc/images/dpd_top_3_1.png

# Model checks and testbench of release 3.1
# The bench is the tree's copy of release 3.0's with release 3.1's bench
# patch, run from the tree, so that it finds the tree's cases, and given
# the patched RTL by the variable that release 3.0's bench reads.
R31_BENCH_RTL ?= $(abspath $(R31_RTL_TREE))/rtl

.PHONY: r31-test r31-bench-4state-all

r31-test: $(R31_TREE)/applied $(R31_RTL_TREE)/applied
	@echo "r31-test: model checks and testbench of release 3.1, log in $(R31)/test.log"
	set -o pipefail; { (cd $(R31_TREE) && python3 -m pytest -q -p no:cacheprovider model) && \
		R30_RTL=$(R31_BENCH_RTL) TAPS3_BUILD=$(abspath $(R31))/bench bash $(R31_TREE)/tb_taps3/run_bench.sh; } 2>&1 | tee $(R31)/test.log

# Run every testbench run in four-state simulation at seeds 1 to 3, one thread each and four at a time
R31_BENCH_4STATE := $(R31)/bench_4state

r31-bench-4state-all: $(R31_TREE)/applied $(R31_RTL_TREE)/applied
	@echo "r31-bench-4state-all: four-state runs at seeds 1 to 3, log in $(R31_BENCH_4STATE)/all.log"
	mkdir -p $(R31_BENCH_4STATE)
	set -o pipefail; R30_RTL=$(R31_BENCH_RTL) TAPS3_BUILD=$(abspath $(R31_BENCH_4STATE)) TAPS3_SIMULATE=$(R30_SIMULATE_4STATE) \
		TAPS3_JOBS=4 bash $(R31_TREE)/tb_taps3/run_bench.sh --four-state 2>&1 | tee $(R31_BENCH_4STATE)/all.log

# Judge each level's constraints early, on its synthesized netlist
# CI places release 3.0's levels, whose spares release 3.1 rewires only after
# routing, so these runs read release 3.1's netlists from synthesis. The
# partition's synthesis reads the SRAM view in release 3.0's folder.
.PHONY: r31-early-path r31-early-top

r31-early-path: $(R31_DESIGNS)
	$(MAKE) $(R30_PATH_SETTINGS) $(R31_SRAM_LIB)
	$(MAKE) $(R31_PATH_SYNTH)/dpd_path.v
	signoff run signoff/dpd_path_3_1.toml --early $(R31_PATH_SYNTH)/dpd_path.v --out $(BUILD)/signoff/dpd_path_3_1.early

r31-early-top: $(R31_DESIGNS)
	$(MAKE) $(R31_TOP_SYNTH)/dpd_top.v r30-placed-views
	signoff run signoff/dpd_top_3_1.toml --early $(R31_TOP_SYNTH)/dpd_top.v $(R30_EARLY_VIEWS) --out $(BUILD)/signoff/dpd_top_3_1.early
