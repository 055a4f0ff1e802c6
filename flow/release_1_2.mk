# Release 1.2: release 1.1's design laid out again, with spare cells in both levels

R12 := $(BUILD)/release_1_2
R12_PATH := $(R12)/dpd_path
R12_SYNTH := $(R12)/synth_path
R12_TOP := $(R12)/dpd_top
R12_FLAT := $(R12)/flat

# Run each level's own rules in release 1.2's folders, on release 1.1's RTL, with spares
R12_PATH_SETTINGS = PATH_RESULTS=$(R12_PATH) PATH_SYNTH=$(R12_SYNTH) \
	PATH_RTL="$(addprefix $(R11_TREE)/,$(PATH_RTL))" SPARE_CELLS=1
R12_TOP_SETTINGS = TOP_RESULTS=$(R12_TOP) TOP_NETLIST=$(R12_TOP)/synth/dpd_top.v \
	TOP_RTL="$(addprefix $(R11_TREE)/,$(TOP_RTL))" TOP_PARTITION_DB=$(R12_PATH)/2_pdn.odb \
	TOP_PARTITION_VIEWS=$(R12_PATH)/views TOP_PARTITION_GDS=$(R12_PATH)/6_final.gds SPARE_CELLS=1

.PHONY: r12-path r12-path-place r12-top r12-top-place r12-layout r12-flat r12-decks r12-spares r12-spares-selftest \
	r12-own-checks r12-port-load r12-pictures handoff-release-1.1

# Lay out the partition, then the top with its views
r12-path-place: $(R11_TREE)/applied
	$(MAKE) $(R12_PATH_SETTINGS) path-place

r12-path: $(R11_TREE)/applied $(R11_DESIGNS)
	$(MAKE) $(R12_PATH_SETTINGS) path-route path-views

r12-top-place: r12-path
	$(MAKE) $(R12_TOP_SETTINGS) top-place

r12-top: r12-path
	$(MAKE) $(R12_TOP_SETTINGS) top-route top-gds

r12-layout: r12-top

# Time release 1.2 flat, from the netlists and parasitics of its sign-off runs
# The partition's settings take the SRAM views from release 1.2's own folder.
r12-flat:
	$(MAKE) flat-timing FLAT_RESULTS=$(R12_FLAT) PATH_RESULTS=$(R12_PATH) \
		FLAT_PATH_NETLIST=$(BUILD)/signoff/dpd_path_1_2/layout/final.v FLAT_PATH_SPEF_DIR=$(BUILD)/signoff/dpd_path_1_2/parasitics \
		FLAT_TOP_NETLIST=$(BUILD)/signoff/dpd_top_1_2/layout/final.v FLAT_TOP_SPEF_DIR=$(BUILD)/signoff/dpd_top_1_2/parasitics

# Run the strict antenna deck and the density deck on release 1.2's GDS
r12-decks:
	$(MAKE) -k -j2 antenna-strict density DECK_LAYOUTS=$(R12)

# Count the spares of each level and measure their reach
r12-spares:
	$(call check_spares,dpd_path,$(R12_PATH)/6_final.def,)
	$(call check_spares,dpd_top,$(R12_TOP)/6_final.def,$(R12_PATH)/views/dpd_path.lef)

# See the spare check fail on spoiled copies of the partition's layout
r12-spares-selftest:
	$(call check_spares,dpd_path,$(R12_PATH)/6_final.def,) --selftest

# Run the own checks on release 1.2's netlists, layouts and flat timing
r12-own-checks:
	$(MAKE) own-checks OWN_STAGE=6_final OWN_PATH=$(R12_PATH) OWN_TOP=$(R12_TOP) \
		FLAT_RESULTS=$(R12_FLAT) OWN_CHECKS=$(R12)/own_checks
	$(MAKE) r12-spares
	$(MAKE) r12-spares-selftest

# Time release 1.2's outputs at the chip's load
r12-port-load:
	$(MAKE) port-load PORT_LOAD_OUT=$(R12)/port_load PORT_LOAD_PATH_VIEWS=$(R12_PATH)/views \
		PORT_LOAD_NETLIST=$(BUILD)/signoff/dpd_top_1_2/layout/final.v PORT_LOAD_SPEF_DIR=$(BUILD)/signoff/dpd_top_1_2/parasitics

# Collect the hand-off views of release 1.1 under its own name
handoff-release-1.1:
	$(MAKE) handoff-folder HANDOFF=$(BUILD)/handoff_release_1_1 HANDOFF_RELEASE=1.1 HANDOFF_PATH=$(R11_PATH) HANDOFF_TOP=$(R11_TOP) \
		FLAT_RESULTS=$(R11_FLAT)

# Draw a routed level with its spare clusters framed: $(call spare_picture,DEF,LEFs,PNG,log[,ECO patch])
# With a patch, the spares in use are filled and the new nets drawn.
spare_picture = mkdir -p $(dir $(3)) && \
	PICTURE_DIE=1 PICTURE_TECH_LEF=$(PATH_PLATFORM)/lef/sg13g2_tech.lef PICTURE_LEFS="$(2)" \
	PICTURE_DEF=$(1) PICTURE_PNG=$(3) PICTURE_WIDTH=900 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl > $(4) 2>&1 && \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd image=$(3) -rd layout=$(1) -rd lef=$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(if $(5),-rd patch=$(5)) -r flow/common/mark_spares.py && \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd image=$(3) -r flow/common/palette_png.py && \
	test $$(stat -c %s $(3)) -lt 300000

R12_PICTURE_FILES := flow/common/picture.tcl flow/common/mark_spares.py flow/common/palette_png.py

doc/images/dpd_path_spares.png: $(R12_PATH)/6_final.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef,$@,$(R12)/picture_path.log)

doc/images/dpd_top_spares.png: $(R12_TOP)/6_final.def $(R12_PICTURE_FILES)
	$(call spare_picture,$<,$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(R12_PATH)/views/dpd_path.lef,$@,$(R12)/picture_top.log)

r12-pictures: doc/images/dpd_path_spares.png doc/images/dpd_top_spares.png
