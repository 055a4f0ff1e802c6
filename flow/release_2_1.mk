# Release 2.1: release 2.0's design with fewer register clocks

# Patched trees
R21 := $(BUILD)/release_2_1
R21_RTL_PATCH := eco/rtl_2_1.patch

# tree has every patch of releases 1.1 and 1.3 and the RTL patch, rtl_tree
# the RTL patches alone, for synthesis.
R21_TREE := $(R21)/tree
R21_RTL_TREE := $(R21)/rtl_tree

$(R21_TREE)/applied: $(R11_RTL_PATCH) $(R11_TEST_PATCH) $(R13_RTL_PATCH) $(R13_TEST_PATCH) $(R21_RTL_PATCH) $(R11_SOURCES)
	$(call patched_tree,$(R21_TREE),$(R11_RTL_PATCH) $(R11_TEST_PATCH) $(R13_RTL_PATCH) $(R13_TEST_PATCH) $(R21_RTL_PATCH))

$(R21_RTL_TREE)/applied: $(R11_RTL_PATCH) $(R13_RTL_PATCH) $(R21_RTL_PATCH) $(R11_SOURCES)
	$(call patched_tree,$(R21_RTL_TREE),$(R11_RTL_PATCH) $(R13_RTL_PATCH) $(R21_RTL_PATCH))

# Record the patched RTL of a level, and touch the record only when it changes
$(R21)/%_rtl.sum: $(R21_RTL_TREE)/applied
	cd $(R21_RTL_TREE) && sha256sum $(if $(filter path,$*),$(PATH_RTL),$(TOP_RTL)) > ../$*_rtl.sum.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Layout
# Both levels as release 2.0, with the spare flops clocked in reset and scan
# shift alone. The partition's clock tree takes small leaf buffers, since a
# leaf drives at most 8 clock pins; at the top they gave longer wires and a
# tree of the same power, so the top keeps release 2.0's tree.
R21_PERIOD := 6.510
R21_PATH := $(R21)/dpd_path
R21_SYNTH := $(R21)/synth_path
R21_TOP := $(R21)/dpd_top
R21_FLAT := $(R21)/flat
R21_SDC := constraints/dpd_path_budget3.sdc
R21_PATH_CLOCK_SETTINGS = CTS_LEAF_BUFFER=sg13g2_buf_2 CTS_BUFFERS="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" SPARE_CLOCK_GATE=1

R21_PATH_SETTINGS = PATH_RESULTS=$(R21_PATH) PATH_SYNTH=$(R21_SYNTH) PATH_SDC=$(R21_SDC) \
	PATH_RTL="$(addprefix $(R21_RTL_TREE)/,$(PATH_RTL))" SPARE_CELLS=1 FUNC_PERIOD_NS=$(R21_PERIOD) $(R21_PATH_CLOCK_SETTINGS)
R21_TOP_SETTINGS = TOP_RESULTS=$(R21_TOP) TOP_NETLIST=$(R21_TOP)/synth/dpd_top.v \
	TOP_RTL="$(addprefix $(R21_RTL_TREE)/,$(TOP_RTL))" TOP_PARTITION_DB=$(R21_PATH)/2_pdn.odb \
	TOP_PARTITION_VIEWS=$(R21_PATH)/views TOP_PARTITION_GDS=$(R21_PATH)/6_final.gds SPARE_CELLS=1 SPARE_GAP_COLUMNS=1 \
	TOP_PARTITION_CLOCK_BUFFER=sg13g2_buf_8 TOP_PARTITION_CLOCK_STAGES=2 FUNC_PERIOD_NS=$(R21_PERIOD) SPARE_CLOCK_GATE=1

# Design files of both levels on release 2.1's tree
R21_DESIGNS := $(R21)/designs/dpd_path.json $(R21)/designs/dpd_top.json
$(R21)/designs/dpd_path.json: R21_DESIGN_SDC = --sdc $(R21_SDC)
$(R21)/designs/%.json: $(R21_TREE)/applied scripts/rebase_design.py
	mkdir -p $(@D)
	python3 scripts/rebase_design.py --tree $(R21_TREE) --plusarg +cases=$(R21_TREE)/tests/cases --period $(R21_PERIOD) \
		$(R21_DESIGN_SDC) $(R21_TREE)/designs/$*.json > $@.new
	mv $@.new $@

.PHONY: r21-designs r21-path-place r21-path-cts r21-path-grt r21-path r21-top-place r21-top-grt r21-top r21-layout

r21-designs: $(R21_DESIGNS)

r21-path-place: $(R21_RTL_TREE)/applied
	$(MAKE) $(R21_PATH_SETTINGS) path-place

r21-path-cts: $(R21_RTL_TREE)/applied
	$(MAKE) $(R21_PATH_SETTINGS) path-cts

r21-path-grt: $(R21_RTL_TREE)/applied
	$(MAKE) $(R21_PATH_SETTINGS) path-grt

r21-path: $(R21_RTL_TREE)/applied $(R21_DESIGNS)
	$(MAKE) $(R21_PATH_SETTINGS) path-route path-views

r21-top-place: r21-path
	$(MAKE) $(R21_TOP_SETTINGS) top-place

r21-top-grt: r21-path
	$(MAKE) $(R21_TOP_SETTINGS) top-grt

r21-top: r21-path
	$(MAKE) $(R21_TOP_SETTINGS) top-route top-gds

r21-layout: r21-top

# Time release 2.1 flat, from the netlists and parasitics of its sign-off runs
R21_FLAT_SETTINGS = FLAT_RESULTS=$(R21_FLAT) PATH_RESULTS=$(R21_PATH) FUNC_PERIOD_NS=$(R21_PERIOD) \
	FLAT_PATH_NETLIST=$(BUILD)/signoff/dpd_path_2_1/layout/final.v FLAT_PATH_SPEF_DIR=$(BUILD)/signoff/dpd_path_2_1/parasitics \
	FLAT_TOP_NETLIST=$(BUILD)/signoff/dpd_top_2_1/layout/final.v FLAT_TOP_SPEF_DIR=$(BUILD)/signoff/dpd_top_2_1/parasitics

.PHONY: r21-flat r21-budget-table r21-decks r21-spares r21-spares-selftest r21-own-checks r21-port-load r21-pictures \
	r21-power-picture handoff-release-2.1

r21-flat:
	$(MAKE) flat-timing $(R21_FLAT_SETTINGS)

# Write the table of the third budget set against release 2.1's flat runs
r21-budget-table:
	$(BUDGET_TABLE) --runs $(R21_FLAT) --period $(R21_PERIOD) --set-name third --again "make r21-budget-table" --derive-command "make r20-budget-derive" \
		--budget $(R21_SDC) --rst doc/budgets_third_2_1.rst

# Run the strict antenna deck and the density deck on release 2.1's GDS
r21-decks:
	$(MAKE) -k -j2 antenna-strict density DECK_LAYOUTS=$(R21)

# Count the spares of each level and measure their reach
r21-spares:
	$(call check_spares,dpd_path,$(R21_PATH)/6_final.def,)
	$(call check_spares,dpd_top,$(R21_TOP)/6_final.def,$(R21_PATH)/views/dpd_path.lef)

r21-spares-selftest:
	$(call check_spares,dpd_path,$(R21_PATH)/6_final.def,) --selftest

# Run the own checks on release 2.1's netlists, layouts and flat timing
r21-own-checks:
	$(MAKE) own-checks OWN_STAGE=6_final OWN_PATH=$(R21_PATH) OWN_TOP=$(R21_TOP) \
		FLAT_RESULTS=$(R21_FLAT) OWN_CHECKS=$(R21)/own_checks OWN_PERIOD=$(R21_PERIOD) FUNC_PERIOD_NS=$(R21_PERIOD)
	$(MAKE) r21-spares
	$(MAKE) r21-spares-selftest

# Time release 2.1's outputs at the chip's load
r21-port-load:
	$(MAKE) port-load PORT_LOAD_OUT=$(R21)/port_load PORT_LOAD_PATH_VIEWS=$(R21_PATH)/views FUNC_PERIOD_NS=$(R21_PERIOD) \
		PORT_LOAD_NETLIST=$(BUILD)/signoff/dpd_top_2_1/layout/final.v PORT_LOAD_SPEF_DIR=$(BUILD)/signoff/dpd_top_2_1/parasitics

# Break release 2.1's workload power down as release 2.0's, from its sign-off folders
r21-power-picture:
	$(MAKE) power-picture power-picture-selftest POWER_RELEASE=2_1 POWER_TREE=$(R21_TREE) POWER_RTL_TREE=$(R21_RTL_TREE) \
		POWER_PERIOD=$(R21_PERIOD) POWER_SRAM_STATS=$(BUILD)/power_picture/sram_stats_2_1.txt

# Collect the hand-off views of release 2.1
handoff-release-2.1:
	$(MAKE) handoff-folder HANDOFF=$(BUILD)/handoff_release_2_1 HANDOFF_RELEASE="2.1, 153.6 MHz" PATH_RESULTS=$(R21_PATH) \
		HANDOFF_TOP=$(R21_TOP) FLAT_RESULTS=$(R21_FLAT) PATH_SDC=$(R21_SDC) FUNC_PERIOD_NS=$(R21_PERIOD) \
		HANDOFF_PERIOD=$(R21_PERIOD) HANDOFF_SET=third HANDOFF_SET_SDC=$(R21_SDC) HANDOFF_BUDGET_OPTIONS="--period $(R21_PERIOD)" \
		HANDOFF_BASE_RST=doc/budgets_third_derivation.rst HANDOFF_BASE_NAME=budgets_derivation.rst \
		HANDOFF_BASE_TEXT="release 1.3's layouts timed at 6.510 ns against the first set's split, per port and context" \
		HANDOFF_BASE_README="gives release 1.3's layouts timed at 6.510 ns against the first set's split"

# Draw each level placed and routed, with its spare clusters framed
doc/images/dpd_path_2_1_placed.png: $(R21_PATH)/3_place.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef,$@,$(R21)/picture_path_placed.log)

doc/images/dpd_top_2_1_placed.png: $(R21_TOP)/3_place.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(R21_PATH)/views/dpd_path.lef,$@,$(R21)/picture_top_placed.log)

doc/images/dpd_path_2_1.png: $(R21_PATH)/6_final.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef,$@,$(R21)/picture_path.log)

doc/images/dpd_top_2_1.png: $(R21_TOP)/6_final.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(R21_PATH)/views/dpd_path.lef,$@,$(R21)/picture_top.log)

r21-pictures: doc/images/dpd_path_2_1_placed.png doc/images/dpd_top_2_1_placed.png doc/images/dpd_path_2_1.png doc/images/dpd_top_2_1.png
