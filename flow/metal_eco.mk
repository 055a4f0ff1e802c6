# Metal-only ECO of a routed level

METAL_ECO_THREADS = 4

# Folder set-up of each level
# The partition's folder takes the start's SRAM views and view constraints,
# so that views.tcl can write the timing views there. The top's folder takes
# the new partition's abstract with each input's gate area on every layer, as
# the top's own flow reads it.
metal_eco_setup_dpd_path = mkdir -p $(2)/views && cp $(1)/views/$(PATH_SRAM)_*.lib $(1)/views/dpd_path_views.sdc $(2)/views/
metal_eco_setup_dpd_top = mkdir -p $(2)/views && \
	sed -E 's/(ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $(METAL_ECO_PARTITION)/views/dpd_path.lef > $(2)/views/dpd_path_antenna.lef

# Settings of each level's sessions: $(call metal_eco_env_LEVEL,result folder)
# A release whose layouts took settings of their own, such as its constraints
# or a settings file, gives them in METAL_ECO_PATH_ENV or METAL_ECO_TOP_ENV.
METAL_ECO_PATH_ENV ?=
METAL_ECO_TOP_ENV ?=
metal_eco_env_dpd_path = PATH_RESULTS=$(1) $(METAL_ECO_PATH_ENV)
metal_eco_env_dpd_top = TOP_RESULTS=$(1) TOP_PARTITION_LEF=$(1)/views/dpd_path_antenna.lef \
	TOP_PARTITION_LIB_SLOW=$(METAL_ECO_PARTITION)/views/dpd_path_slow.lib TOP_PARTITION_LIB_FAST=$(METAL_ECO_PARTITION)/views/dpd_path_fast.lib \
	$(METAL_ECO_TOP_ENV)

# GDS of each level: $(call metal_eco_stream_LEVEL,result folder)
metal_eco_stream_dpd_path = $(call stream_path,$(1)/6_final.def,$(1)/6_final.gds)
metal_eco_stream_dpd_top = $(call stream_top,$(1)/6_final.def,$(1)/views/dpd_path_antenna.lef,$(METAL_ECO_PARTITION)/6_final.gds,$(1)/6_final.gds)

# Apply a patch to a routed level in metal alone: $(call metal_eco,level,start folder,patch,result folder)
# The route session routes the touched nets in a scratch design and writes
# their wires, the final session puts them into the start database and writes
# 6_final.odb, .def, .v and .spef. The top needs METAL_ECO_PARTITION, the
# folder of the partition's new GDS and views. The caller sets
# LAYOUT_THREADS to METAL_ECO_THREADS.
metal_eco = $(call metal_eco_setup_$(1),$(2),$(4)) || exit 1; \
	$(call metal_eco_env_$(1),$(4)) METAL_ECO_START=$(2) METAL_ECO_PATCH=$(3) METAL_ECO_STEP=route \
		$(call layout_metal_eco,flow/$(1)/metal_eco.tcl,$(4)/metal_eco_route.log); \
	$(call metal_eco_env_$(1),$(4)) METAL_ECO_START=$(2) METAL_ECO_PATCH=$(3) METAL_ECO_STEP=final \
		$(call layout,flow/$(1)/metal_eco.tcl,$(4)/6_final.log); \
	python3 scripts/compare_routing.py --lef $(PATH_PLATFORM)/lef/sg13g2_tech.lef --touched $(4)/metal_eco_touched.txt \
		$(2)/6_final.def $(4)/6_final.def > $(4)/compare_routing.log || { cat $(4)/compare_routing.log; exit 1; }; \
	cat $(4)/compare_routing.log; \
	$(call metal_eco_stream_$(1),$(4)) > $(4)/stream.log || { cat $(4)/stream.log; exit 1; }; \
	tail -1 $(4)/stream.log

# Write a partition's timing views and abstract, one corner a session: $(call metal_eco_views,result folder)
metal_eco_views = for corner in slow typ fast; do \
		PATH_RESULTS=$(1) VIEW_CORNER=$$corner $(call layout,flow/dpd_path/views.tcl,$(1)/views/dpd_path_$$corner.log); \
	done

.PHONY: metal-eco metal-eco-views

# Run the stage on the folders given on the command line
# make metal-eco METAL_ECO_LEVEL=dpd_path METAL_ECO_START=... METAL_ECO_PATCH=... METAL_ECO_RESULTS=...
metal-eco: LAYOUT_THREADS = $(METAL_ECO_THREADS)
metal-eco:
	test -f $(METAL_ECO_START)/6_final.odb -a -f $(METAL_ECO_PATCH)
	$(call metal_eco,$(METAL_ECO_LEVEL),$(METAL_ECO_START),$(METAL_ECO_PATCH),$(METAL_ECO_RESULTS))

# make metal-eco-views METAL_ECO_RESULTS=...
metal-eco-views: LAYOUT_THREADS = $(METAL_ECO_THREADS)
metal-eco-views:
	test -f $(METAL_ECO_RESULTS)/6_final.odb
	$(call metal_eco_views,$(METAL_ECO_RESULTS))
