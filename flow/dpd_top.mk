# dpd_top synthesis and layout

TOP_RESULTS := $(BUILD)/dpd_top
TOP_SYNTH := $(TOP_RESULTS)/synth
TOP_CHANNELS := $(TOP_RESULTS)/channels
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_CELL_LIB := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dpd_top.json'))['files']))")
TOP_FLOW := flow/dpd_top/setup.tcl flow/common/stage.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/ties.tcl
# A release may name a settings file that the layout reads after setup.tcl
TOP_SETTINGS ?=
TOP_PARTITION_DB ?= $(BUILD)/dpd_path/2_pdn.odb
TOP_PARTITION_VIEWS := $(BUILD)/dpd_path/views
TOP_PARTITION_GDS := $(BUILD)/dpd_path/6_final.gds

# Take the partition's routed views once it has them, else its floorplan abstract
# The top's stages depend on a checksum of the views, never on the files
# themselves, so that no top target can start the partition's own rules.
TOP_VIEW_FILES := $(wildcard $(addprefix $(TOP_PARTITION_VIEWS)/,dpd_path.lef dpd_path_slow.lib dpd_path_fast.lib))
ifeq ($(words $(TOP_VIEW_FILES)),3)
export TOP_PARTITION_LEF := $(TOP_RESULTS)/views/dpd_path_antenna.lef
export TOP_PARTITION_LIB_SLOW := $(TOP_PARTITION_VIEWS)/dpd_path_slow.lib
export TOP_PARTITION_LIB_FAST := $(TOP_PARTITION_VIEWS)/dpd_path_fast.lib
TOP_PARTITION_VIEW := $(TOP_PARTITION_LEF)
else
export TOP_PARTITION_LEF := $(TOP_RESULTS)/views/dpd_path.lef
export TOP_PARTITION_LIB_SLOW :=
export TOP_PARTITION_LIB_FAST :=
TOP_PARTITION_VIEW := $(TOP_PARTITION_LEF)
endif
TOP_CHECK_LEFS := $(TOP_PARTITION_LEF)

# Run the top's steps on four threads
$(TOP_RESULTS)/%: LAYOUT_THREADS = 4
$(TOP_RESULTS)/%: SYNTH_THREADS = 4

.PHONY: top-synth top-abstract top-floorplan top-pdn top-place top-cts top-grt top-route top-gds top-channels top-channels-placed top-early top-picture top-picture-routed \
	check-top-floorplan check-top-floorplan-selftest ci-top clean-top

# Synthesize the top with the partitions as black boxes: $(call synthesize_top,RTL files,folder)
synthesize_top = mkdir -p $(2) && printf '%s\n' $(1) > $(2)/files.f && \
	$(call synthesize,top=dpd_top files=$(2)/files.f 'reset=rst_n axi_rst_n' blackbox=dpd_path \
		liberty=$(TOP_CELL_LIB) lef=$(TOP_PLATFORM)/lef/sg13g2_tech.lef:$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
		sdc=constraints/dpd_top.sdc sdc_dir=/opt/signoff out=$(2) keep_cells=sg13g2_slgcp_1 \
		'dont_use=sg13g2_lgcp_1:sg13g2_sighold:sg13g2_dfrbp_2:sg13g2_sdf*:sg13g2_antennanp',$(2)/synth.log) && \
	grep -h '^area\|registers' $(2)/area.rpt $(2)/results.rpt | head -5

# Synthesize
$(TOP_SYNTH)/dpd_top.v: $(TOP_RTL) constraints/dpd_top.sdc tools/synth.tcl designs/dpd_top.json
	$(call synthesize_top,$(TOP_RTL),$(TOP_SYNTH))

top-synth: $(TOP_SYNTH)/dpd_top.v

# Write the partition abstract from the partition's floorplan database
$(TOP_RESULTS)/views/dpd_path.lef: $(TOP_PARTITION_DB) flow/dpd_top/abstract.tcl
	mkdir -p $(@D)
	TOP_PARTITION_DB=$(TOP_PARTITION_DB) TOP_PARTITION_LEF=$@ $(call layout,flow/dpd_top/abstract.tcl,$(TOP_RESULTS)/views/abstract.log)
	grep -E '^ *(SIZE|CLASS)' $@

top-abstract: $(TOP_RESULTS)/views/dpd_path.lef

# Record the partition's views and GDS, and touch the record only when they change
$(TOP_RESULTS)/views/partition.sum $(TOP_RESULTS)/views/partition_gds.sum: FORCE
	mkdir -p $(@D)
	sha256sum $(if $(findstring gds,$(@F)),$(TOP_PARTITION_GDS),$(TOP_VIEW_FILES)) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

# Count each partition input's gate on every layer in the top's antenna checks
# The abstract gives the gate area behind a Metal5 layer qualifier, so the
# flow's check saw no gate behind a long Metal4 wire to a Metal4 pin, while
# sign-off's check counts it and failed one such net. The copy drops the
# qualifier, so that the flow repairs what sign-off judges.
$(TOP_RESULTS)/views/dpd_path_antenna.lef: $(TOP_RESULTS)/views/partition.sum
	sed -E 's/(ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $(TOP_PARTITION_VIEWS)/dpd_path.lef > $@
	grep -c 'ANTENNAGATEAREA [0-9.]* ;' $@

# Lay out stage by stage
$(TOP_RESULTS)/1_floorplan.odb: $(TOP_SYNTH)/dpd_top.v $(TOP_PARTITION_VIEW) flow/dpd_top/floorplan.tcl $(TOP_FLOW) $(TOP_SETTINGS)
	$(call layout,flow/dpd_top/floorplan.tcl,$(TOP_RESULTS)/1_floorplan.log)

$(TOP_RESULTS)/2_pdn.odb: $(TOP_RESULTS)/1_floorplan.odb flow/dpd_top/pdn.tcl
	$(call layout,flow/dpd_top/pdn.tcl,$(TOP_RESULTS)/2_pdn.log)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_pdn.odb flow/dpd_top/place.tcl flow/common/spares.tcl constraints/dpd_top_budget.sdc
	$(call layout,flow/dpd_top/place.tcl,$(TOP_RESULTS)/3_place.log)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/dpd_top/cts.tcl flow/dpd_top/clock_report.tcl
	$(call layout,flow/dpd_top/cts.tcl,$(TOP_RESULTS)/4_cts.log)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/dpd_top/global_route.tcl
	$(call layout,flow/dpd_top/global_route.tcl,$(TOP_RESULTS)/5_1_grt.log)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_1_grt.odb flow/dpd_top/route.tcl
	$(call layout,flow/dpd_top/route.tcl,$(TOP_RESULTS)/6_final.log)

# Stream a top DEF with the kit's cells and a partition GDS as its child cell: $(call stream_top,def,partition LEF,partition GDS,out)
stream_top = python3 flow/dpd_top/stream_gds.py --def $(1) \
	--lef $(TOP_PLATFORM)/lef/sg13g2_tech.lef --lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(2) \
	--cells $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds --partition $(3) \
	--tech $(TOP_PLATFORM)/sg13g2.lyt --map $(TOP_PLATFORM)/sg13g2.map --out $(4)

# Stream the routed DEF with the partition's own GDS
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/views/partition_gds.sum flow/dpd_top/stream_gds.py
	$(call stream_top,$(TOP_RESULTS)/6_final.def,$(TOP_PARTITION_LEF),$(TOP_PARTITION_GDS),$@)

top-floorplan: $(TOP_RESULTS)/1_floorplan.odb
top-pdn: $(TOP_RESULTS)/2_pdn.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

# Route the sample buses through the empty floorplan
# The channel netlist joins each bus bit straight to its partition pin, so the
# channels carry the whole bus before any top logic is placed.
$(TOP_CHANNELS)/channels.v: flow/dpd_top/channel_netlist.tcl
	mkdir -p $(@D)
	tclsh flow/dpd_top/channel_netlist.tcl $@

$(TOP_CHANNELS)/channels.odb: $(TOP_CHANNELS)/channels.v $(TOP_PARTITION_VIEW) constraints/dpd_top.sdc \
		flow/dpd_top/floorplan.tcl flow/dpd_top/pdn.tcl flow/dpd_top/channels.tcl $(TOP_FLOW) $(TOP_SETTINGS)
	TOP_RESULTS=$(TOP_CHANNELS) TOP_NETLIST=$< $(call layout,flow/dpd_top/floorplan.tcl,$(TOP_CHANNELS)/1_floorplan.log)
	TOP_RESULTS=$(TOP_CHANNELS) TOP_NETLIST=$< $(call layout,flow/dpd_top/pdn.tcl,$(TOP_CHANNELS)/2_pdn.log)
	TOP_RESULTS=$(TOP_CHANNELS) TOP_NETLIST=$< $(call layout,flow/dpd_top/channels.tcl,$(TOP_CHANNELS)/channels.log)

top-channels: $(TOP_CHANNELS)/channels.odb
	python3 scripts/check_top_floorplan.py --def $(TOP_CHANNELS)/channels.def --lef $(TOP_CHECK_LEFS) \
		--guides $(TOP_CHANNELS)/channels.guides --congestion $(TOP_CHANNELS)/congestion.rpt \
		--route-log $(TOP_CHANNELS)/channels.log

# Route the placed top globally and count the channels again
$(TOP_RESULTS)/channels.odb: $(TOP_RESULTS)/3_place.odb flow/dpd_top/channels.tcl
	TOP_CHANNEL_STAGE=3_place $(call layout,flow/dpd_top/channels.tcl,$(TOP_RESULTS)/channels.log)

top-channels-placed: $(TOP_RESULTS)/channels.odb
	python3 scripts/check_top_floorplan.py --def $(TOP_RESULTS)/channels.def --lef $(TOP_CHECK_LEFS) \
		--guides $(TOP_RESULTS)/channels.guides --congestion $(TOP_RESULTS)/congestion.rpt \
		--route-log $(TOP_RESULTS)/channels.log

# Hold the placed top to its floorplan
check-top-floorplan: $(TOP_RESULTS)/3_place.odb
	python3 scripts/check_top_floorplan.py --def $(TOP_RESULTS)/3_place.def --lef $(TOP_CHECK_LEFS) --chains 16:4

# See the check fail on a turned partition, a wide channel, an overflowing channel and a cut chain
# The overflow is written into a gcell of the upper channel, which a release
# with another outline names in TOP_OVERFLOW_BOX.
TOP_OVERFLOW_BOX ?= (1303.2, 1500.0) - (1310.4, 1507.2)
check-top-floorplan-selftest: $(TOP_CHANNELS)/channels.odb $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_RESULTS)/selftest
	sed 's/^\( *- u_path_a1 dpd_path .*\) N ;/\1 FN ;/' $(TOP_CHANNELS)/channels.def > $(TOP_RESULTS)/selftest/turned.def
	! python3 scripts/check_top_floorplan.py --def $(TOP_RESULTS)/selftest/turned.def --lef $(TOP_CHECK_LEFS) \
		| tee $(TOP_RESULTS)/selftest/turned.log | grep -E '^check_top_floorplan: PASS'
	grep -q 'u_path_a1 has orientation FN' $(TOP_RESULTS)/selftest/turned.log
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		print(re.sub(r'(u_path_b[12] dpd_path .*?\( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 2000), text), end='')" \
		$(TOP_CHANNELS)/channels.def > $(TOP_RESULTS)/selftest/wide.def
	! python3 scripts/check_top_floorplan.py --def $(TOP_RESULTS)/selftest/wide.def --lef $(TOP_CHECK_LEFS) \
		| tee $(TOP_RESULTS)/selftest/wide.log | grep -E '^check_top_floorplan: PASS'
	grep -qE 'channel is 4[1-9][.][0-9]+ um wide' $(TOP_RESULTS)/selftest/wide.log
	printf 'Total 1000 900 90.0%% 0 / 12 / 12\n' > $(TOP_RESULTS)/selftest/overflow.log
	printf 'violation type: Vertical congestion\n\tcomment: capacity:8 usage:20 congestion:12\n\tbbox = $(TOP_OVERFLOW_BOX) on Layer -\n' \
		> $(TOP_RESULTS)/selftest/overflow.rpt
	! python3 scripts/check_top_floorplan.py --def $(TOP_CHANNELS)/channels.def --lef $(TOP_CHECK_LEFS) \
		--guides $(TOP_CHANNELS)/channels.guides --congestion $(TOP_RESULTS)/selftest/overflow.rpt \
		--route-log $(TOP_RESULTS)/selftest/overflow.log | tee $(TOP_RESULTS)/selftest/overflow.out \
		| grep -E '^check_top_floorplan: PASS'
	grep -q 'upper channel overflows by 12 tracks' $(TOP_RESULTS)/selftest/overflow.out
	sed '0,/ SCD ) /s/( [^ ]* SCD ) //' $(TOP_RESULTS)/3_place.def > $(TOP_RESULTS)/selftest/cut.def
	! python3 scripts/check_top_floorplan.py --def $(TOP_RESULTS)/selftest/cut.def --lef $(TOP_CHECK_LEFS) --chains 16:4 \
		| tee $(TOP_RESULTS)/selftest/cut.log | grep -E '^check_top_floorplan: PASS'
	grep -q 'scan flops are on no chain' $(TOP_RESULTS)/selftest/cut.log
	@echo "check_top_floorplan selftest: every bad input failed as expected"

# Judge the top's constraints early on its synthesized netlist
top-early: $(TOP_SYNTH)/dpd_top.v $(TOP_PARTITION_VIEW)
	signoff run signoff/dpd_top.toml --early $(TOP_SYNTH)/dpd_top.v --out $(BUILD)/signoff/dpd_top.early

# Draw a stage, the placed top by default
TOP_PICTURE_STAGE ?= 3_place
top-picture:
	PICTURE_TECH_LEF=$(TOP_PLATFORM)/lef/sg13g2_tech.lef \
	PICTURE_LEFS="$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_PARTITION_LEF)" \
	PICTURE_DEF=$(TOP_RESULTS)/$(TOP_PICTURE_STAGE).def PICTURE_PNG=$(TOP_RESULTS)/$(TOP_PICTURE_STAGE).png \
	PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl \
		> $(TOP_RESULTS)/picture.log 2>&1
	ls -l $(TOP_RESULTS)/$(TOP_PICTURE_STAGE).png

# Draw the routed top for the documents
doc/images/dpd_top_routed.png: $(TOP_RESULTS)/6_final.odb flow/common/picture.tcl
	mkdir -p $(@D)
	PICTURE_TECH_LEF=$(TOP_PLATFORM)/lef/sg13g2_tech.lef \
	PICTURE_LEFS="$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_PARTITION_LEF)" \
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=900 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TOP_RESULTS)/picture_routed.log 2>&1
	test $$(stat -c %s $@) -lt 300000

top-picture-routed: doc/images/dpd_top_routed.png

# Run the top's leg of CI
ci-top:
	$(MAKE) top-early
	$(MAKE) top-channels
	$(MAKE) check-top-floorplan
	$(MAKE) check-top-floorplan-selftest

clean-top:
	rm -rf $(TOP_RESULTS)
