# dpd_path synthesis and layout

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PATH_RESULTS := $(BUILD)/dpd_path
PATH_SYNTH := $(BUILD)/synth_path
# The partition closes to the second budget set, derived once from the flat
# run under the first (constraints/dpd_path.sdc)
PATH_SDC := constraints/dpd_path_budget2.sdc
PATH_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PATH_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
PATH_CELL_LIB := $(PATH_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PATH_SRAM_LIB := $(PATH_RESULTS)/views/$(PATH_SRAM)_slow_1p08V_125C.lib
PATH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dpd_path.json'))['files']))")
PATH_FLOW := flow/dpd_path/setup.tcl flow/common/stage.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/rows.tcl flow/common/ties.tcl
# A release may name a settings file that the layout reads after setup.tcl,
# and a floorplan script of its own
PATH_SETTINGS ?=
PATH_FLOORPLAN ?= flow/dpd_path/floorplan.tcl

export PATH_RESULTS
export PATH_NETLIST := $(PATH_SYNTH)/dpd_path.v

.PHONY: path-synth path-floorplan path-pdn path-place path-cts path-grt path-route path-views path-placed-views path-picture-routed \
	path-cts-selftest path-stream-selftest path-constraints path-checks-selftest path-equiv path-early path-picture check-floorplan check-floorplan-selftest ci-path clean-path

# Copy the SRAM's Liberty with its output capacitance limit in picofarads
# The kit's views give A_DOUT a max_capacitance of 6.4e-14 in a file whose unit
# is the picofarad, so every wire would break it. The copy states 0.064 pF.
$(PATH_RESULTS)/views/$(PATH_SRAM)_%.lib: $(PATH_PLATFORM)/lib/$(PATH_SRAM)_%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# Synthesize the partition from a list of RTL files: $(call synthesize_path,RTL files,folder)
synthesize_path = mkdir -p $(2) && printf '%s\n' $(1) > $(2)/files.f && \
	$(call synthesize,top=dpd_path files=$(2)/files.f reset=rst_n \
		liberty=$(PATH_CELL_LIB) macro_liberty=$(PATH_SRAM_LIB) \
		lef=$(PATH_PLATFORM)/lef/sg13g2_tech.lef:$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef:$(PATH_PLATFORM)/lef/$(PATH_SRAM).lef \
		sdc=$(PATH_SDC) sdc_dir=/opt/signoff out=$(2) keep_cells=sg13g2_slgcp_1 \
		'dont_use=sg13g2_lgcp_1:sg13g2_sighold:sg13g2_dfrbp_2:sg13g2_sdf*:sg13g2_antennanp',$(2)/synth.log)

# Synthesize
$(PATH_SYNTH)/dpd_path.v: $(PATH_RTL) $(PATH_SDC) tools/synth.tcl designs/dpd_path.json $(PATH_SRAM_LIB)
	$(call synthesize_path,$(PATH_RTL),$(PATH_SYNTH))

path-synth: $(PATH_SYNTH)/dpd_path.v

# Lay out stage by stage
$(PATH_RESULTS)/1_floorplan.odb: $(PATH_SYNTH)/dpd_path.v $(PATH_FLOORPLAN) flow/dpd_path/outline.tcl $(PATH_FLOW) $(PATH_SETTINGS) \
		$(PATH_RESULTS)/views/$(PATH_SRAM)_fast_1p32V_m55C.lib
	$(call layout,$(PATH_FLOORPLAN),$(PATH_RESULTS)/1_floorplan.log)

$(PATH_RESULTS)/2_pdn.odb: $(PATH_RESULTS)/1_floorplan.odb flow/dpd_path/pdn.tcl
	$(call layout,flow/dpd_path/pdn.tcl,$(PATH_RESULTS)/2_pdn.log)

$(PATH_RESULTS)/3_place.odb: $(PATH_RESULTS)/2_pdn.odb flow/dpd_path/place.tcl flow/common/spares.tcl
	$(call layout,flow/dpd_path/place.tcl,$(PATH_RESULTS)/3_place.log)

$(PATH_RESULTS)/4_cts.odb: $(PATH_RESULTS)/3_place.odb flow/dpd_path/cts.tcl
	$(call layout,flow/dpd_path/cts.tcl,$(PATH_RESULTS)/4_cts.log)

$(PATH_RESULTS)/5_1_grt.odb: $(PATH_RESULTS)/4_cts.odb flow/dpd_path/global_route.tcl
	$(call layout,flow/dpd_path/global_route.tcl,$(PATH_RESULTS)/5_1_grt.log)

$(PATH_RESULTS)/6_final.odb: $(PATH_RESULTS)/5_1_grt.odb flow/dpd_path/route.tcl
	$(call layout,flow/dpd_path/route.tcl,$(PATH_RESULTS)/6_final.log)

# Stream the routed DEF with the kit's cell and SRAM layouts
$(PATH_RESULTS)/6_final.gds: $(PATH_RESULTS)/6_final.odb flow/common/stream_gds.py
	python3 flow/common/stream_gds.py --def $(PATH_RESULTS)/6_final.def \
		--lef $(PATH_PLATFORM)/lef/sg13g2_tech.lef --lef $(PATH_PLATFORM)/lef/sg13g2_stdcell.lef \
		--lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef \
		--gds $(PATH_PLATFORM)/gds/sg13g2_stdcell.gds --gds $(PATH_PLATFORM)/gds/$(PATH_SRAM).gds \
		--tech $(PATH_PLATFORM)/sg13g2.lyt --map $(PATH_PLATFORM)/sg13g2.map --out $@

# Take the drivers out of the constraints for the views
$(PATH_RESULTS)/views/dpd_path_views.sdc: $(PATH_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

# Write each corner's timing view in a session of its own
$(PATH_RESULTS)/views/dpd_path_%.lib: $(PATH_RESULTS)/6_final.odb flow/dpd_path/views.tcl \
		$(PATH_RESULTS)/views/dpd_path_views.sdc $(PATH_RESULTS)/views/$(PATH_SRAM)_typ_1p20V_25C.lib
	VIEW_CORNER=$* $(call layout,flow/dpd_path/views.tcl,$(PATH_RESULTS)/views/dpd_path_$*.log)

$(PATH_RESULTS)/views/dpd_path.lef: $(PATH_RESULTS)/views/dpd_path_slow.lib

PATH_VIEWS := $(foreach corner,slow typ fast,$(PATH_RESULTS)/views/dpd_path_$(corner).lib) $(PATH_RESULTS)/views/dpd_path.lef

# Write the same views of the placed block, for early runs of a top that is placed on it
$(PATH_RESULTS)/placed_views/dpd_path_%.lib: $(PATH_RESULTS)/3_place.odb flow/dpd_path/views.tcl \
		$(PATH_RESULTS)/views/dpd_path_views.sdc $(PATH_RESULTS)/views/$(PATH_SRAM)_typ_1p20V_25C.lib
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_STAGE=3_place VIEW_FOLDER=$(@D) $(call layout,flow/dpd_path/views.tcl,$(@D)/dpd_path_$*.log)

$(PATH_RESULTS)/placed_views/dpd_path.lef: $(PATH_RESULTS)/placed_views/dpd_path_slow.lib

PATH_PLACED_VIEWS := $(foreach corner,slow typ fast,$(PATH_RESULTS)/placed_views/dpd_path_$(corner).lib) \
	$(PATH_RESULTS)/placed_views/dpd_path.lef

path-floorplan: $(PATH_RESULTS)/1_floorplan.odb
path-pdn: $(PATH_RESULTS)/2_pdn.odb
path-place: $(PATH_RESULTS)/3_place.odb
path-cts: $(PATH_RESULTS)/4_cts.odb
path-grt: $(PATH_RESULTS)/5_1_grt.odb
path-route: $(PATH_RESULTS)/6_final.gds
path-views: $(PATH_VIEWS)
path-placed-views: $(PATH_PLACED_VIEWS)

# Check the constraints on the placed design, stopping at any name that matches nothing
path-constraints: $(PATH_RESULTS)/3_place.odb
	$(call layout_strict,flow/dpd_path/constraints.tcl,$(PATH_RESULTS)/constraints.log)

# Spoil the placed design in memory; each layout check must stop on it
path-checks-selftest: $(PATH_RESULTS)/3_place.odb
	$(call layout,flow/dpd_path/selftest.tcl,$(PATH_RESULTS)/selftest.log)

# Prove the netlist of global placement, with its scan chains, equal to the RTL
path-equiv: $(PATH_RESULTS)/3_place.odb
	$(call equivalence,--top dpd_path --files $(PATH_SYNTH)/files.f --netlist $(PATH_RESULTS)/3_1_global.v \
		--stages $(PATH_SYNTH)/stages --work $(PATH_RESULTS)/equiv --lib $(PATH_CELL_LIB) --lib $(PATH_SRAM_LIB) \
		--clock clk --constant scan_en=0 --remove-port scan_out)

# Judge the constraints early on the placed DEF
path-early: $(PATH_RESULTS)/3_place.odb
	signoff run signoff/dpd_path.toml --early $(PATH_RESULTS)/3_place.def --out $(BUILD)/signoff/dpd_path.early

# Hold the placed design to the floorplan and scan targets
PATH_CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --def $(PATH_RESULTS)/3_place.def --setup flow/dpd_path/setup.tcl$(if $(PATH_SETTINGS), --setup $(PATH_SETTINGS)) \
	--lef $(PATH_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef

check-floorplan: $(PATH_RESULTS)/3_place.odb
	$(PATH_CHECK_FLOORPLAN)

# Spoil copies of the placed DEF, each of which the check must fail
check-floorplan-selftest: $(PATH_RESULTS)/3_place.odb
	$(PATH_CHECK_FLOORPLAN) --selftest

# Draw the placed partition
path-picture: $(PATH_RESULTS)/3_place.odb
	PICTURE_TECH_LEF=$(PATH_PLATFORM)/lef/sg13g2_tech.lef \
	PICTURE_LEFS="$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef" \
	PICTURE_DEF=$(PATH_RESULTS)/3_place.def PICTURE_PNG=$(PATH_RESULTS)/3_place.png PICTURE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl > $(PATH_RESULTS)/picture.log 2>&1
	ls -l $(PATH_RESULTS)/3_place.png

# Delay an SRAM clock in memory; the SRAM clock check must stop on it
path-cts-selftest: $(PATH_RESULTS)/4_cts.odb
	$(call layout,flow/dpd_path/cts_selftest.tcl,$(PATH_RESULTS)/cts_selftest.log)

# Stream without the SRAM layout, which must fail
path-stream-selftest: $(PATH_RESULTS)/6_final.odb
	! python3 flow/common/stream_gds.py --def $(PATH_RESULTS)/6_final.def \
		--lef $(PATH_PLATFORM)/lef/sg13g2_tech.lef --lef $(PATH_PLATFORM)/lef/sg13g2_stdcell.lef \
		--lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef --gds $(PATH_PLATFORM)/gds/sg13g2_stdcell.gds \
		--tech $(PATH_PLATFORM)/sg13g2.lyt --map $(PATH_PLATFORM)/sg13g2.map --out $(PATH_RESULTS)/selftest_stream.gds
	test ! -e $(PATH_RESULTS)/selftest_stream.gds

# Draw the routed partition for the documents
doc/images/dpd_path_routed.png: $(PATH_RESULTS)/6_final.odb flow/common/picture.tcl flow/common/palette_png.py
	mkdir -p $(@D)
	PICTURE_TECH_LEF=$(PATH_PLATFORM)/lef/sg13g2_tech.lef \
	PICTURE_LEFS="$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef" \
	PICTURE_DEF=$(PATH_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=900 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl > $(PATH_RESULTS)/picture_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -rd image=$@ -r flow/common/palette_png.py
	test $$(stat -c %s $@) -lt 300000

path-picture-routed: doc/images/dpd_path_routed.png

# Run the partition's leg of CI
ci-path:
	$(MAKE) path-place
	$(MAKE) path-constraints
	$(MAKE) path-checks-selftest
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) path-equiv
	$(MAKE) path-early

clean-path:
	rm -rf $(PATH_RESULTS) $(PATH_SYNTH)
