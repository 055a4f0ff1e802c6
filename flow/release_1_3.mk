# Release 1.3: status flags as a metal-only ECO on release 1.2's spare cells

R13 := $(BUILD)/release_1_3
R13_RTL_PATCH := eco/rtl_1_3.patch
R13_TEST_PATCH := eco/tests_1_3.patch

# Patched copies of the sources
# rtl_tree has release 1.1's patches and the RTL patch, without release 1.3's
# tests, for synthesis and for release 1.2's testbench on the new design.
R13_TREE := $(R13)/tree
R13_RTL_TREE := $(R13)/rtl_tree

$(R13_TREE)/applied: $(R11_RTL_PATCH) $(R11_TEST_PATCH) $(R13_RTL_PATCH) $(R13_TEST_PATCH) $(R11_SOURCES)
	$(call patched_tree,$(R13_TREE),$(R11_RTL_PATCH) $(R11_TEST_PATCH) $(R13_RTL_PATCH) $(R13_TEST_PATCH))

$(R13_RTL_TREE)/applied: $(R11_RTL_PATCH) $(R11_TEST_PATCH) $(R13_RTL_PATCH) $(R11_SOURCES)
	$(call patched_tree,$(R13_RTL_TREE),$(R11_RTL_PATCH) $(R11_TEST_PATCH) $(R13_RTL_PATCH))

# Record the patched RTL of a level, and touch the record only when it changes
$(R13)/%_rtl.sum: $(R13_RTL_TREE)/applied
	cd $(R13_RTL_TREE) && sha256sum $(if $(filter path,$*),$(PATH_RTL),$(TOP_RTL)) > ../$*_rtl.sum.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesize both levels of the patched RTL as the equivalence references
R13_PATH_SYNTH := $(R13)/synth_path
R13_TOP_SYNTH := $(R13)/synth_top

$(R13_PATH_SYNTH)/dpd_path.v: $(R13)/path_rtl.sum $(PATH_SDC) tools/synth.tcl designs/dpd_path.json $(PATH_SRAM_LIB)
	$(call synthesize_path,$(addprefix $(R13_RTL_TREE)/,$(PATH_RTL)),$(R13_PATH_SYNTH))

$(R13_TOP_SYNTH)/dpd_top.v: $(R13)/top_rtl.sum constraints/dpd_top.sdc tools/synth.tcl designs/dpd_top.json
	$(call synthesize_top,$(addprefix $(R13_RTL_TREE)/,$(TOP_RTL)),$(R13_TOP_SYNTH))

$(R13_TOP_SYNTH)/dpd_top.v: SYNTH_THREADS = 4

# Map the changed logic of a level onto its free spares
# $(call spare_patch,level,new netlist,release 1.2 folder,macro Liberty,folder)
SPARE_TYPES := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_buf_4
spare_patch = mkdir -p $(5) && python3 scripts/spare_eco.py --top $(1) --new $(2) --old $(3)/6_final.v --old-def $(3)/6_final.def \
	--liberty $(PATH_CELL_LIB) --liberty $(4) --cell-liberty $(PATH_CELL_LIB) --map-liberty $(5)/spare_cells.lib \
	--map-cells $(SPARE_TYPES) --map-command "$(SPARE_MAP)" --hold scan_en=0 --ignore-output 'scan_out*' \
	--work $(5) --patch $(5)/patch.txt

R13_PATH_PATCH := $(R13)/spare_path/patch.txt
R13_TOP_PATCH := $(R13)/spare_top/patch.txt
R13_PATCH_SCRIPTS := scripts/spare_eco.py scripts/eco_cones.py scripts/netlist.py scripts/check_spares.py tools/spare_map.tcl

$(R13_PATH_PATCH): $(R13_PATH_SYNTH)/dpd_path.v $(R12_PATH)/6_final.def $(R13_PATCH_SCRIPTS)
	$(call spare_patch,dpd_path,$<,$(R12_PATH),$(PATH_SRAM_LIB),$(@D)) > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	cat $(@D)/patch.log

$(R13_TOP_PATCH): $(R13_TOP_SYNTH)/dpd_top.v $(R12_TOP)/6_final.def $(R13_PATCH_SCRIPTS)
	$(call spare_patch,dpd_top,$<,$(R12_TOP),$(R12_PATH)/views/dpd_path_slow.lib,$(@D)) > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	cat $(@D)/patch.log

# See the patch check fail on two spoiled patches of the partition
r13-patch-selftest: $(R13_PATH_SYNTH)/dpd_path.v $(R12_PATH)/6_final.def
	$(call spare_patch,dpd_path,$<,$(R12_PATH),$(PATH_SRAM_LIB),$(R13)/spare_selftest) --selftest

.PHONY: r13-trees r13-synth r13-patches r13-patch-selftest

r13-trees: $(R13_TREE)/applied $(R13_RTL_TREE)/applied
r13-synth: $(R13_PATH_SYNTH)/dpd_path.v $(R13_TOP_SYNTH)/dpd_top.v
r13-patches: $(R13_PATH_PATCH) $(R13_TOP_PATCH)

# Design files of both levels on the tree with every patch
R13_DESIGNS := $(R13)/designs/dpd_path.json $(R13)/designs/dpd_top.json
$(R13)/designs/%.json: $(R13_TREE)/applied scripts/rebase_design.py
	mkdir -p $(@D)
	python3 scripts/rebase_design.py --tree $(R13_TREE) --plusarg +cases=$(R13_TREE)/tests/cases $(R13_TREE)/designs/$*.json > $@.new
	mv $@.new $@

# Rewire release 1.2's routed partition in metal, then write its views
R13_PATH := $(R13)/dpd_path
R13_TOP := $(R13)/dpd_top
R13_FLAT := $(R13)/flat

METAL_ECO_FILES := flow/metal_eco.mk flow/common/metal_eco.tcl flow/dpd_path/metal_eco.tcl flow/dpd_top/metal_eco.tcl \
	flow/common/stage.tcl flow/common/eco.tcl scripts/compare_routing.py tools/metal_eco_options.tcl

# The stage also streams the GDS and copies the SRAM views and view constraints
$(R13_PATH)/6_final.odb: LAYOUT_THREADS = $(METAL_ECO_THREADS)
$(R13_PATH)/6_final.odb: $(R13_PATH_PATCH) $(R12_PATH)/6_final.odb $(R12_PATH)/6_final.def $(METAL_ECO_FILES)
	$(call metal_eco,dpd_path,$(R12_PATH),$(R13_PATH_PATCH),$(R13_PATH))

$(R13_PATH)/6_final.def $(R13_PATH)/6_final.v $(R13_PATH)/6_final.spef $(R13_PATH)/6_final.gds: $(R13_PATH)/6_final.odb

$(R13_PATH)/views/dpd_path_%.lib: $(R13_PATH)/6_final.odb flow/dpd_path/views.tcl
	PATH_RESULTS=$(R13_PATH) VIEW_CORNER=$* $(call layout,flow/dpd_path/views.tcl,$(R13_PATH)/views/dpd_path_$*.log)

$(R13_PATH)/views/dpd_path.lef: $(R13_PATH)/views/dpd_path_slow.lib

R13_PATH_VIEWS := $(foreach corner,slow typ fast,$(R13_PATH)/views/dpd_path_$(corner).lib) $(R13_PATH)/views/dpd_path.lef

# Rewire release 1.2's routed top in metal, streamed with release 1.3's partition
$(R13_TOP)/6_final.odb: LAYOUT_THREADS = $(METAL_ECO_THREADS)
$(R13_TOP)/6_final.odb: METAL_ECO_PARTITION = $(R13_PATH)
$(R13_TOP)/6_final.odb: $(R13_TOP_PATCH) $(R12_TOP)/6_final.odb $(R12_TOP)/6_final.def $(R13_PATH_VIEWS) $(R13_PATH)/6_final.gds \
		$(METAL_ECO_FILES) flow/dpd_top/stream_gds.py
	$(call metal_eco,dpd_top,$(R12_TOP),$(R13_TOP_PATCH),$(R13_TOP))

$(R13_TOP)/6_final.def $(R13_TOP)/6_final.v $(R13_TOP)/6_final.spef $(R13_TOP)/6_final.gds: $(R13_TOP)/6_final.odb

.PHONY: r13-designs r13-path r13-top r13-layout r13-flat r13-decks r13-spares r13-spares-selftest r13-own-checks r13-port-load \
	r13-pictures handoff-release-1.2 handoff-release-1.3

r13-designs: $(R13_DESIGNS)
r13-path: r13-designs $(R13_PATH)/6_final.gds $(R13_PATH_VIEWS)
r13-top: r13-path $(R13_TOP)/6_final.gds
r13-layout: r13-top

# Time release 1.3 flat, from the netlists and parasitics of its sign-off runs
r13-flat:
	$(MAKE) flat-timing FLAT_RESULTS=$(R13_FLAT) PATH_RESULTS=$(R13_PATH) \
		FLAT_PATH_NETLIST=$(BUILD)/signoff/dpd_path_1_3/layout/final.v FLAT_PATH_SPEF_DIR=$(BUILD)/signoff/dpd_path_1_3/parasitics \
		FLAT_TOP_NETLIST=$(BUILD)/signoff/dpd_top_1_3/layout/final.v FLAT_TOP_SPEF_DIR=$(BUILD)/signoff/dpd_top_1_3/parasitics

# Run the strict antenna deck and the density deck on release 1.3's GDS
r13-decks:
	$(MAKE) -k -j2 antenna-strict density DECK_LAYOUTS=$(R13)

# Count the spares taken into use and those still free, and measure the free clusters' reach
r13-spares:
	$(call check_spares_in_use,dpd_path,$(R13_PATH)/6_final.def,,$(R12_PATH)/6_final.def)
	$(call check_spares_in_use,dpd_top,$(R13_TOP)/6_final.def,$(R13_PATH)/views/dpd_path.lef,$(R12_TOP)/6_final.def)

# See the spare check fail on spoiled copies of the rewired partition
r13-spares-selftest:
	$(call check_spares_in_use,dpd_path,$(R13_PATH)/6_final.def,,$(R12_PATH)/6_final.def) --selftest

# Run the own checks on release 1.3's netlists, layouts and flat timing
r13-own-checks:
	$(MAKE) own-checks OWN_STAGE=6_final OWN_PATH=$(R13_PATH) OWN_TOP=$(R13_TOP) \
		FLAT_RESULTS=$(R13_FLAT) OWN_CHECKS=$(R13)/own_checks
	$(MAKE) r13-spares
	$(MAKE) r13-spares-selftest
	$(MAKE) r13-patch-selftest

# Time release 1.3's outputs at the chip's load
r13-port-load:
	$(MAKE) port-load PORT_LOAD_OUT=$(R13)/port_load PORT_LOAD_PATH_VIEWS=$(R13_PATH)/views \
		PORT_LOAD_NETLIST=$(BUILD)/signoff/dpd_top_1_3/layout/final.v PORT_LOAD_SPEF_DIR=$(BUILD)/signoff/dpd_top_1_3/parasitics

# Collect the hand-off views of the 133 MHz release 1.3, and of release 1.2, each under its own name
R13_HANDOFF := $(BUILD)/handoff_release_1_3_133mhz
handoff-release-1.3:
	$(MAKE) handoff-folder HANDOFF=$(R13_HANDOFF) HANDOFF_RELEASE="1.3, 133 MHz" PATH_RESULTS=$(R13_PATH) \
		HANDOFF_TOP=$(R13_TOP) FLAT_RESULTS=$(R13_FLAT)

handoff-release-1.2:
	$(MAKE) handoff-folder HANDOFF=$(BUILD)/handoff_release_1_2 HANDOFF_RELEASE=1.2 PATH_RESULTS=$(R12_PATH) \
		HANDOFF_TOP=$(R12_TOP) FLAT_RESULTS=$(R12_FLAT)

# Draw each routed level with its spares in use and their new nets
doc/images/dpd_path_eco.png: $(R13_PATH)/6_final.def $(R13_PATH_PATCH) $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef,$@,$(R13)/picture_path.log,$(R13_PATH_PATCH))

doc/images/dpd_top_eco.png: $(R13_TOP)/6_final.def $(R13_TOP_PATCH) $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(R13_PATH)/views/dpd_path.lef,$@,$(R13)/picture_top.log,$(R13_TOP_PATCH))

r13-pictures: doc/images/dpd_path_eco.png doc/images/dpd_top_eco.png
