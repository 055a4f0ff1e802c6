# Release 2.0: release 1.3's design at 153.6 MHz, laid out again at both levels

R20 := $(BUILD)/release_2_0
R20_PERIOD := 6.510
R20_PATH := $(R20)/dpd_path
R20_SYNTH := $(R20)/synth_path
R20_TOP := $(R20)/dpd_top
R20_FLAT := $(R20)/flat
R20_PICTURE := $(R20)/picture
R20_SDC := constraints/dpd_path_budget3.sdc

# Run each level's own rules in release 2.0's folders, on release 1.3's RTL
# The top's spares reach over the whole spine, also where it holds no
# register.
R20_PATH_SETTINGS = PATH_RESULTS=$(R20_PATH) PATH_SYNTH=$(R20_SYNTH) PATH_SDC=$(R20_SDC) \
	PATH_RTL="$(addprefix $(R13_RTL_TREE)/,$(PATH_RTL))" SPARE_CELLS=1 FUNC_PERIOD_NS=$(R20_PERIOD)
R20_TOP_SETTINGS = TOP_RESULTS=$(R20_TOP) TOP_NETLIST=$(R20_TOP)/synth/dpd_top.v \
	TOP_RTL="$(addprefix $(R13_RTL_TREE)/,$(TOP_RTL))" TOP_PARTITION_DB=$(R20_PATH)/2_pdn.odb \
	TOP_PARTITION_VIEWS=$(R20_PATH)/views TOP_PARTITION_GDS=$(R20_PATH)/6_final.gds SPARE_CELLS=1 SPARE_GAP_COLUMNS=1 \
	TOP_PARTITION_CLOCK_BUFFER=sg13g2_buf_8 FUNC_PERIOD_NS=$(R20_PERIOD)

# Design files of both levels on release 1.3's tree, at the grade's period
R20_DESIGNS := $(R20)/designs/dpd_path.json $(R20)/designs/dpd_top.json
$(R20)/designs/dpd_path.json: R20_DESIGN_SDC = --sdc $(R20_SDC)
$(R20)/designs/%.json: $(R13_TREE)/applied scripts/rebase_design.py
	mkdir -p $(@D)
	python3 scripts/rebase_design.py --tree $(R13_TREE) --plusarg +cases=$(R13_TREE)/tests/cases --period $(R20_PERIOD) \
		$(R20_DESIGN_SDC) $(R13_TREE)/designs/$*.json > $@.new
	mv $@.new $@

r20-designs: $(R20_DESIGNS)

.PHONY: r20-designs r20-path r20-path-place r20-path-grt r20-top r20-top-place r20-top-grt r20-layout

# Lay out the partition, then the top with its views
r20-path-place: $(R13_RTL_TREE)/applied
	$(MAKE) $(R20_PATH_SETTINGS) path-place

r20-path-grt: $(R13_RTL_TREE)/applied
	$(MAKE) $(R20_PATH_SETTINGS) path-grt

r20-path: $(R13_RTL_TREE)/applied $(R20_DESIGNS)
	$(MAKE) $(R20_PATH_SETTINGS) path-route path-views

r20-top-place: r20-path
	$(MAKE) $(R20_TOP_SETTINGS) top-place

r20-top-grt: r20-path
	$(MAKE) $(R20_TOP_SETTINGS) top-grt

r20-top: r20-path
	$(MAKE) $(R20_TOP_SETTINGS) top-route top-gds

r20-layout: r20-top

# Time release 1.3's routed layouts at the grade's period, as the starting picture
# Each level alone (the partition under the first budget set at the new period)
# and flat in the four contexts, with the failing endpoints listed by class.
# It reads release 1.3's sign-off netlists and parasitics.
R20_SIGNOFF := $(BUILD)/signoff
level_timing = mkdir -p $(6) && SIGNOFF_MODE=func FUNC_PERIOD_NS=$(R20_PERIOD) LEVEL_TOP=$(1) LEVEL_NETLIST=$(2) LEVEL_SPEF=$(3) \
	LEVEL_SDC=$(4) LEVEL_LIBS="$(5)" LEVEL_OUT=$(6) LEVEL_MARGIN=$(7) LEVEL_SIDE=$(8) \
	$(call layout,flow/level_timing.tcl,$(6)/level.log)
# One flat run by class: $(call class_flat,mode,corner,margin,folder,release suffix,partition folder)
class_flat = mkdir -p $(4)/$(1)_$(2) && FUNC_PERIOD_NS=$(R20_PERIOD) FLAT_CLASS_MARGIN=$(3) PATH_RESULTS=$(6) \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(4)/$(1)_$(2) \
	FLAT_PATH_NETLIST=$(R20_SIGNOFF)/dpd_path_$(5)/layout/final.v FLAT_TOP_NETLIST=$(R20_SIGNOFF)/dpd_top_$(5)/layout/final.v \
	FLAT_PATH_SPEF=$(R20_SIGNOFF)/dpd_path_$(5)/parasitics/$(FLAT_CORNER_$(2)).spef \
	FLAT_TOP_SPEF=$(R20_SIGNOFF)/dpd_top_$(5)/parasitics/$(FLAT_CORNER_$(2)).spef \
	$(call layout,flow/flat_classes.tcl,$(4)/$(1)_$(2)/flat.log)
r20_picture_flat = $(call class_flat,$(1),$(2),$(3),$(R20_PICTURE),1_3,$(R13_PATH))
# A partition's libraries at one corner, with the SRAM views of its folder: $(call slow_libs,folder)
slow_libs = $(PATH_CELL_LIB) $(1)/views/$(PATH_SRAM)_slow_1p08V_125C.lib
fast_libs = $(PATH_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(1)/views/$(PATH_SRAM)_fast_1p32V_m55C.lib

.PHONY: r20-picture r20-budget-derive
r20-picture: LAYOUT_THREADS = 2
r20-picture:
	$(call level_timing,dpd_path,$(R20_SIGNOFF)/dpd_path_1_3/layout/final.v,$(R20_SIGNOFF)/dpd_path_1_3/parasitics/slow_1p08V_125C.spef,constraints/dpd_path.sdc,$(call slow_libs,$(R13_PATH)),$(R20_PICTURE)/path_slow,1.5,max)
	$(call level_timing,dpd_path,$(R20_SIGNOFF)/dpd_path_1_3/layout/final.v,$(R20_SIGNOFF)/dpd_path_1_3/parasitics/fast_1p32V_m40C.spef,constraints/dpd_path.sdc,$(call fast_libs,$(R13_PATH)),$(R20_PICTURE)/path_fast,0.3,min)
	$(call level_timing,dpd_top,$(R20_SIGNOFF)/dpd_top_1_3/layout/final.v,$(R20_SIGNOFF)/dpd_top_1_3/parasitics/slow_1p08V_125C.spef,constraints/dpd_top.sdc,$(PATH_CELL_LIB) $(R13_PATH)/views/dpd_path_slow.lib,$(R20_PICTURE)/top_slow,1.5,max)
	$(call level_timing,dpd_top,$(R20_SIGNOFF)/dpd_top_1_3/layout/final.v,$(R20_SIGNOFF)/dpd_top_1_3/parasitics/fast_1p32V_m40C.spef,constraints/dpd_top.sdc,$(PATH_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(R13_PATH)/views/dpd_path_fast.lib,$(R20_PICTURE)/top_fast,0.3,min)
	$(call r20_picture_flat,func,slow,1.5)
	$(call r20_picture_flat,func,fast,0.3)
	$(call r20_picture_flat,shift,slow,1.5)
	$(call r20_picture_flat,shift,fast,0.3)
	for run in path_slow path_fast top_slow top_fast func_slow func_fast shift_slow shift_fast; do \
		echo "== $$run"; cat $(R20_PICTURE)/$$run/*_classes.tsv; done

# Time release 2.0's own layouts the same way, each level under its own constraints
R20_CLASSES := $(R20)/classes

.PHONY: r20-classes
r20-classes: LAYOUT_THREADS = 2
r20-classes:
	$(call level_timing,dpd_path,$(R20_SIGNOFF)/dpd_path_2_0/layout/final.v,$(R20_SIGNOFF)/dpd_path_2_0/parasitics/slow_1p08V_125C.spef,$(R20_SDC),$(call slow_libs,$(R20_PATH)),$(R20_CLASSES)/path_slow,1.0,max)
	$(call level_timing,dpd_path,$(R20_SIGNOFF)/dpd_path_2_0/layout/final.v,$(R20_SIGNOFF)/dpd_path_2_0/parasitics/fast_1p32V_m40C.spef,$(R20_SDC),$(call fast_libs,$(R20_PATH)),$(R20_CLASSES)/path_fast,0.2,min)
	$(call level_timing,dpd_top,$(R20_SIGNOFF)/dpd_top_2_0/layout/final.v,$(R20_SIGNOFF)/dpd_top_2_0/parasitics/slow_1p08V_125C.spef,constraints/dpd_top.sdc,$(PATH_CELL_LIB) $(R20_PATH)/views/dpd_path_slow.lib,$(R20_CLASSES)/top_slow,1.5,max)
	$(call level_timing,dpd_top,$(R20_SIGNOFF)/dpd_top_2_0/layout/final.v,$(R20_SIGNOFF)/dpd_top_2_0/parasitics/fast_1p32V_m40C.spef,constraints/dpd_top.sdc,$(PATH_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(R20_PATH)/views/dpd_path_fast.lib,$(R20_CLASSES)/top_fast,0.2,min)
	$(call class_flat,func,slow,1.0,$(R20_CLASSES),2_0,$(R20_PATH))
	$(call class_flat,func,fast,0.2,$(R20_CLASSES),2_0,$(R20_PATH))
	for run in path_slow path_fast top_slow top_fast func_slow func_fast; do echo "== $$run"; cat $(R20_CLASSES)/$$run/*_classes.tsv; done

# Derive the third budget set from the starting picture's flat runs
r20-budget-derive:
	$(BUDGET_TABLE) --runs $(R20_PICTURE) --period $(R20_PERIOD) --set-name third --make-target "make r20-picture" --derive-command "make r20-budget-derive" \
		--again "make r20-budget-derive" --rst doc/budgets_third_derivation.rst --derive $(R20_SDC)

# Time release 2.0 flat, from the netlists and parasitics of its sign-off runs
# The partition's settings take the SRAM views from release 2.0's own folder.
R20_FLAT_SETTINGS = FLAT_RESULTS=$(R20_FLAT) PATH_RESULTS=$(R20_PATH) FUNC_PERIOD_NS=$(R20_PERIOD) \
	FLAT_PATH_NETLIST=$(BUILD)/signoff/dpd_path_2_0/layout/final.v FLAT_PATH_SPEF_DIR=$(BUILD)/signoff/dpd_path_2_0/parasitics \
	FLAT_TOP_NETLIST=$(BUILD)/signoff/dpd_top_2_0/layout/final.v FLAT_TOP_SPEF_DIR=$(BUILD)/signoff/dpd_top_2_0/parasitics

.PHONY: r20-flat r20-budget-table r20-decks r20-spares r20-spares-selftest r20-own-checks r20-port-load r20-pictures \
	handoff-release-2.0

r20-flat:
	$(MAKE) flat-timing $(R20_FLAT_SETTINGS)

# Write the table of the third budget set against release 2.0's flat runs
r20-budget-table:
	$(BUDGET_TABLE) --runs $(R20_FLAT) --period $(R20_PERIOD) --set-name third --again "make r20-budget-table" --derive-command "make r20-budget-derive" \
		--budget $(R20_SDC) --rst doc/budgets_third.rst

# Run the strict antenna deck and the density deck on release 2.0's GDS
r20-decks:
	$(MAKE) -k -j2 antenna-strict density DECK_LAYOUTS=$(R20)

# Count the spares of each level and measure their reach
r20-spares:
	$(call check_spares,dpd_path,$(R20_PATH)/6_final.def,)
	$(call check_spares,dpd_top,$(R20_TOP)/6_final.def,$(R20_PATH)/views/dpd_path.lef)

# See the spare check fail on spoiled copies of the partition's layout
r20-spares-selftest:
	$(call check_spares,dpd_path,$(R20_PATH)/6_final.def,) --selftest

# Run the own checks on release 2.0's netlists, layouts and flat timing
r20-own-checks:
	$(MAKE) own-checks OWN_STAGE=6_final OWN_PATH=$(R20_PATH) OWN_TOP=$(R20_TOP) \
		FLAT_RESULTS=$(R20_FLAT) OWN_CHECKS=$(R20)/own_checks OWN_PERIOD=$(R20_PERIOD) FUNC_PERIOD_NS=$(R20_PERIOD)
	$(MAKE) r20-spares
	$(MAKE) r20-spares-selftest

# Time release 2.0's outputs at the chip's load
r20-port-load:
	$(MAKE) port-load PORT_LOAD_OUT=$(R20)/port_load PORT_LOAD_PATH_VIEWS=$(R20_PATH)/views FUNC_PERIOD_NS=$(R20_PERIOD) \
		PORT_LOAD_NETLIST=$(BUILD)/signoff/dpd_top_2_0/layout/final.v PORT_LOAD_SPEF_DIR=$(BUILD)/signoff/dpd_top_2_0/parasitics

# Collect the hand-off views of release 2.0 under its own name
handoff-release-2.0:
	$(MAKE) handoff-folder HANDOFF=$(BUILD)/handoff_release_2_0 HANDOFF_RELEASE="2.0, 153.6 MHz" PATH_RESULTS=$(R20_PATH) \
		HANDOFF_TOP=$(R20_TOP) FLAT_RESULTS=$(R20_FLAT) PATH_SDC=$(R20_SDC) FUNC_PERIOD_NS=$(R20_PERIOD) \
		HANDOFF_PERIOD=$(R20_PERIOD) HANDOFF_SET=third HANDOFF_SET_SDC=$(R20_SDC) HANDOFF_BUDGET_OPTIONS="--period $(R20_PERIOD)" \
		HANDOFF_BASE_RST=doc/budgets_third_derivation.rst HANDOFF_BASE_NAME=budgets_derivation.rst \
		HANDOFF_BASE_TEXT="release 1.3's layouts timed at 6.510 ns against the first set's split, per port and context" \
		HANDOFF_BASE_README="gives release 1.3's layouts timed at 6.510 ns against the first set's split"


# Draw each level placed and routed, with its spare clusters framed
doc/images/dpd_path_2_0_placed.png: $(R20_PATH)/3_place.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef,$@,$(R20)/picture_path_placed.log)

doc/images/dpd_top_2_0_placed.png: $(R20_TOP)/3_place.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(R20_PATH)/views/dpd_path.lef,$@,$(R20)/picture_top_placed.log)

doc/images/dpd_path_2_0.png: $(R20_PATH)/6_final.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef,$@,$(R20)/picture_path.log)

doc/images/dpd_top_2_0.png: $(R20_TOP)/6_final.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(R20_PATH)/views/dpd_path.lef,$@,$(R20)/picture_top.log)

r20-pictures: doc/images/dpd_path_2_0_placed.png doc/images/dpd_top_2_0_placed.png doc/images/dpd_path_2_0.png doc/images/dpd_top_2_0.png
