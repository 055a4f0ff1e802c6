# ECO stage of both levels

ECO_THREADS = 4

.PHONY: path-eco top-eco

# Stream a partition DEF: $(call stream_path,def,gds)
stream_path = python3 flow/common/stream_gds.py --def $(1) \
	--lef $(PATH_PLATFORM)/lef/sg13g2_tech.lef --lef $(PATH_PLATFORM)/lef/sg13g2_stdcell.lef \
	--lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef \
	--gds $(PATH_PLATFORM)/gds/sg13g2_stdcell.gds --gds $(PATH_PLATFORM)/gds/$(PATH_SRAM).gds \
	--tech $(PATH_PLATFORM)/sg13g2.lyt --map $(PATH_PLATFORM)/sg13g2.map --out $(2)

# Repair each level's routed database into 6_1_eco
# The stage copies 6_final unchanged where nothing fails. make signoff and the
# sign-off configurations keep reading 6_final.
$(PATH_RESULTS)/6_1_eco.odb: LAYOUT_THREADS = $(ECO_THREADS)
$(PATH_RESULTS)/6_1_eco.odb: $(PATH_RESULTS)/6_final.odb flow/common/eco.tcl flow/dpd_path/eco.tcl
	$(call layout,flow/dpd_path/eco.tcl,$(PATH_RESULTS)/6_1_eco.log)

$(PATH_RESULTS)/6_1_eco.gds: $(PATH_RESULTS)/6_1_eco.odb flow/common/stream_gds.py
	$(call stream_path,$(PATH_RESULTS)/6_1_eco.def,$@)

$(TOP_RESULTS)/6_1_eco.odb: $(TOP_RESULTS)/6_final.odb flow/common/eco.tcl flow/dpd_top/eco.tcl
	$(call layout,flow/dpd_top/eco.tcl,$(TOP_RESULTS)/6_1_eco.log)

$(TOP_RESULTS)/6_1_eco.gds: $(TOP_RESULTS)/6_1_eco.odb $(TOP_RESULTS)/views/partition_gds.sum flow/dpd_top/stream_gds.py
	python3 flow/dpd_top/stream_gds.py --def $(TOP_RESULTS)/6_1_eco.def \
		--lef $(TOP_PLATFORM)/lef/sg13g2_tech.lef --lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(TOP_PARTITION_LEF) \
		--cells $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds --partition $(TOP_PARTITION_GDS) \
		--tech $(TOP_PLATFORM)/sg13g2.lyt --map $(TOP_PLATFORM)/sg13g2.map --out $@

path-eco: $(PATH_RESULTS)/6_1_eco.gds
top-eco: $(TOP_RESULTS)/6_1_eco.gds
