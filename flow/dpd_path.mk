# dpd_path synthesis and layout

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PATH_RESULTS := $(BUILD)/dpd_path
PATH_SYNTH := $(BUILD)/synth_path
PATH_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PATH_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
PATH_CELL_LIB := $(PATH_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PATH_SRAM_LIB := $(PATH_RESULTS)/views/$(PATH_SRAM)_slow_1p08V_125C.lib
PATH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dpd_path.json'))['files']))")
PATH_FLOW := flow/dpd_path/setup.tcl flow/common/stage.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/rows.tcl

export PATH_RESULTS
export PATH_NETLIST := $(PATH_SYNTH)/dpd_path.v

.PHONY: path-synth path-floorplan path-pdn path-place path-constraints path-checks-selftest path-equiv path-early \
	path-picture check-floorplan check-floorplan-selftest ci-path clean-path

# Copy the SRAM's Liberty with its output capacitance limit in picofarads
# The kit's views give A_DOUT a max_capacitance of 6.4e-14 in a file whose unit
# is the picofarad, so every wire would break it. The copy states 0.064 pF.
$(PATH_RESULTS)/views/$(PATH_SRAM)_%.lib: $(PATH_PLATFORM)/lib/$(PATH_SRAM)_%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# Synthesize
$(PATH_SYNTH)/dpd_path.v: $(PATH_RTL) constraints/dpd_path.sdc tools/synth.tcl designs/dpd_path.json $(PATH_SRAM_LIB)
	mkdir -p $(PATH_SYNTH)
	printf '%s\n' $(PATH_RTL) > $(PATH_SYNTH)/files.f
	$(call synthesize,top=dpd_path files=$(PATH_SYNTH)/files.f reset=rst_n \
		liberty=$(PATH_CELL_LIB) macro_liberty=$(PATH_SRAM_LIB) \
		lef=$(PATH_PLATFORM)/lef/sg13g2_tech.lef:$(PATH_PLATFORM)/lef/sg13g2_stdcell.lef:$(PATH_PLATFORM)/lef/$(PATH_SRAM).lef \
		sdc=constraints/dpd_path.sdc sdc_dir=/opt/signoff out=$(PATH_SYNTH) keep_cells=sg13g2_slgcp_1 \
		'dont_use=sg13g2_lgcp_1:sg13g2_sighold:sg13g2_dfrbp_2:sg13g2_sdf*:sg13g2_antennanp',$(PATH_SYNTH)/synth.log)

path-synth: $(PATH_SYNTH)/dpd_path.v

# Lay out stage by stage
$(PATH_RESULTS)/1_floorplan.odb: $(PATH_SYNTH)/dpd_path.v flow/dpd_path/floorplan.tcl $(PATH_FLOW) \
		$(PATH_RESULTS)/views/$(PATH_SRAM)_fast_1p32V_m55C.lib
	$(call layout,flow/dpd_path/floorplan.tcl,$(PATH_RESULTS)/1_floorplan.log)

$(PATH_RESULTS)/2_pdn.odb: $(PATH_RESULTS)/1_floorplan.odb flow/dpd_path/pdn.tcl
	$(call layout,flow/dpd_path/pdn.tcl,$(PATH_RESULTS)/2_pdn.log)

$(PATH_RESULTS)/3_place.odb: $(PATH_RESULTS)/2_pdn.odb flow/dpd_path/place.tcl
	$(call layout,flow/dpd_path/place.tcl,$(PATH_RESULTS)/3_place.log)

path-floorplan: $(PATH_RESULTS)/1_floorplan.odb
path-pdn: $(PATH_RESULTS)/2_pdn.odb
path-place: $(PATH_RESULTS)/3_place.odb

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
PATH_CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --def $(PATH_RESULTS)/3_place.def --setup flow/dpd_path/setup.tcl \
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
