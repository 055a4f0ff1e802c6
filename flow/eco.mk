# ECO stage of both levels and its self-test

ECO_THREADS = 4
ECO_SELFTEST = $(BUILD)/eco_selftest
ECO_SIGNOFF_CHECKS = slack,routing,antenna,placement,electrical

.PHONY: path-eco top-eco eco-selftest

# Stream a partition DEF: $(call stream_path,def,gds)
stream_path = python3 flow/common/stream_gds.py --def $(1) \
	--lef $(PATH_PLATFORM)/lef/sg13g2_tech.lef --lef $(PATH_PLATFORM)/lef/sg13g2_stdcell.lef \
	--lef $(PATH_PLATFORM)/lef/$(PATH_SRAM).lef \
	--gds $(PATH_PLATFORM)/gds/sg13g2_stdcell.gds --gds $(PATH_PLATFORM)/gds/$(PATH_SRAM).gds \
	--tech $(PATH_PLATFORM)/sg13g2.lyt --map $(PATH_PLATFORM)/sg13g2.map --out $(2)

# Write a partition sign-off configuration whose files are another layout: $(call eco_config,stage folder,stage,config)
eco_config = sed -e 's|^def = .*|def = "$(1)/$(2).def"|' -e 's|^gds = .*|gds = "$(1)/$(2).gds"|' signoff/dpd_path.toml > $(3); \
	test $$(grep -c '^\(def\|gds\) = "$(1)/$(2)\.' $(3)) -eq 2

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
	$(call stream_top,$(TOP_RESULTS)/6_1_eco.def,$(TOP_PARTITION_LEF),$(TOP_PARTITION_GDS),$@)

path-eco: $(PATH_RESULTS)/6_1_eco.gds
top-eco: $(TOP_RESULTS)/6_1_eco.gds

# See the stage repair a spoiled copy of the routed partition
# The copy loses the hold buffers in front of one SRAM and four repair
# buffers, and gets two delay cells in front of each of the four worst setup
# endpoints. Sign-off must fail on the copy and pass on the repaired copy.
ECO_COPY = $(ECO_SELFTEST)/dpd_path
eco-selftest: LAYOUT_THREADS = $(ECO_THREADS)
eco-selftest: $(PATH_RESULTS)/6_final.odb
	rm -rf $(ECO_SELFTEST) $(BUILD)/signoff/eco_selftest $(BUILD)/signoff/eco_selftest_spoiled
	mkdir -p $(ECO_COPY)
	ln -s $(abspath $(PATH_RESULTS)/views) $(ECO_COPY)/views
	cp $(PATH_RESULTS)/6_final.odb $(PATH_RESULTS)/6_final.spef $(ECO_COPY)

	# Spoil the copy, and see sign-off's timing and electrical checks fail on it
	PATH_RESULTS=$(ECO_COPY) $(call layout,flow/dpd_path/eco_spoil.tcl,$(ECO_COPY)/spoil.log)
	grep -E '^eco: spoiled, violations: setup [1-9][0-9]*, hold [1-9][0-9]*, .*, fanout [1-9][0-9]*$$' $(ECO_COPY)/spoil.log
	$(call stream_path,$(ECO_COPY)/6_final.def,$(ECO_COPY)/6_final.gds) > $(ECO_COPY)/stream_spoiled.log
	$(call eco_config,$(ECO_COPY),6_final,$(ECO_SELFTEST)/dpd_path_spoiled.toml)
	! signoff run $(ECO_SELFTEST)/dpd_path_spoiled.toml -j $(ECO_THREADS) --only slack,electrical \
		--out $(BUILD)/signoff/eco_selftest_spoiled > $(ECO_SELFTEST)/signoff_spoiled.log 2>&1
	grep -E '^(FAIL|SIGNOFF)' $(ECO_SELFTEST)/signoff_spoiled.log
	grep -qE '^FAIL +slack ' $(ECO_SELFTEST)/signoff_spoiled.log
	grep -qE '^FAIL +electrical ' $(ECO_SELFTEST)/signoff_spoiled.log

	# Repair the copy, which must leave no violation
	PATH_RESULTS=$(ECO_COPY) $(call layout,flow/dpd_path/eco.tcl,$(ECO_COPY)/6_1_eco.log)
	grep -qE '^eco: 6_1_eco, violations: setup 0, hold 0, slew 0, capacitance 0, fanout 0$$' $(ECO_COPY)/6_1_eco.log
	grep -qE '^eco: 0 router violations$$' $(ECO_COPY)/6_1_eco.log
	grep -qE '^eco: 0 antenna violations$$' $(ECO_COPY)/6_1_eco.log
	$(call stream_path,$(ECO_COPY)/6_1_eco.def,$(ECO_COPY)/6_1_eco.gds) > $(ECO_COPY)/stream_eco.log

	# Run sign-off's timing and layout checks on the repaired copy
	$(call eco_config,$(ECO_COPY),6_1_eco,$(ECO_SELFTEST)/dpd_path_eco.toml)
	signoff run $(ECO_SELFTEST)/dpd_path_eco.toml -j $(ECO_THREADS) --only $(ECO_SIGNOFF_CHECKS) \
		--out $(BUILD)/signoff/eco_selftest 2>&1 | tee $(ECO_SELFTEST)/signoff_eco.log
	! grep -E '^(FAIL|ERROR)' $(ECO_SELFTEST)/signoff_eco.log
	tail -1 $(ECO_SELFTEST)/signoff_eco.log | grep -q '^SIGNOFF PARTIAL '
	@echo "eco selftest: sign-off failed on the spoiled copy and passed on the repaired one"

# Release 1.1 output clamp as a functional ECO on the routed partition
# The patch rebuilds the data cones of the registers whose next state
# changed, copied from the new synthesis, and the stage writes release 1.1's
# 6_final views into a folder of its own, so that views.tcl can run there.
CLAMP_RESULTS := $(R11_PATH)
CLAMP_NETLIST := $(R11_SYNTH)/dpd_path.v
CLAMP_PATCH := $(CLAMP_RESULTS)/clamp_patch.tcl
ECO_CONES = python3 scripts/eco_cones.py --new $(CLAMP_NETLIST) --old $(PATH_RESULTS)/6_final.v --top dpd_path \
	--liberty $(PATH_CELL_LIB) --liberty $(PATH_SRAM_LIB) --hold scan_en=0 --ignore-output 'scan_out*' --prefix eco11_

.PHONY: path-clamp-eco eco-cones-selftest

$(CLAMP_PATCH): $(CLAMP_NETLIST) $(PATH_RESULTS)/6_final.odb $(PATH_SRAM_LIB) scripts/eco_cones.py scripts/netlist.py
	mkdir -p $(@D)
	$(ECO_CONES) --patch $@ > $(CLAMP_RESULTS)/clamp_patch.log 2>&1 || { cat $(CLAMP_RESULTS)/clamp_patch.log; rm -f $@; exit 1; }
	cat $(CLAMP_RESULTS)/clamp_patch.log

$(CLAMP_RESULTS)/6_final.odb: LAYOUT_THREADS = $(ECO_THREADS)
$(CLAMP_RESULTS)/6_final.odb: $(PATH_RESULTS)/6_final.odb $(CLAMP_PATCH) $(R11_SRAM_LIBS) \
		flow/dpd_path/clamp_eco.tcl flow/common/eco.tcl
	PATH_RESULTS=$(CLAMP_RESULTS) ECO_START=$(PATH_RESULTS) ECO_PATCH=$(CLAMP_PATCH) \
		$(call layout,flow/dpd_path/clamp_eco.tcl,$(CLAMP_RESULTS)/6_final.log)

$(CLAMP_RESULTS)/6_final.gds: $(CLAMP_RESULTS)/6_final.odb flow/common/stream_gds.py
	$(call stream_path,$(CLAMP_RESULTS)/6_final.def,$@)

path-clamp-eco: $(CLAMP_RESULTS)/6_final.gds

# See each of two spoiled copies of the routed netlist stop the patch
eco-cones-selftest: $(CLAMP_NETLIST) $(PATH_RESULTS)/6_final.odb $(PATH_SRAM_LIB)
	$(ECO_CONES) --selftest
