# Workload power picture of a release, from its sign-off folders

# Release and its sign-off folders
# Give POWER_RELEASE, the trees and the period of another release to take its picture
# the same way, and POWER_SIGNOFF for the folders of another build.
POWER_RELEASE ?= 2_0
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_PATH_SIGNOFF = $(POWER_SIGNOFF)/dpd_path_$(POWER_RELEASE)
POWER_TOP_SIGNOFF = $(POWER_SIGNOFF)/dpd_top_$(POWER_RELEASE)
POWER_TREE ?= $(R13_TREE)
POWER_RTL_TREE ?= $(R13_RTL_TREE)
POWER_PERIOD ?= $(R20_PERIOD)
POWER_THREADS ?= 4
# A release with a testbench of its own names its file list, RTL variable and cases, and its monitor list
POWER_MONITOR_LIST ?= power/files.f
POWER_BENCH_ARGS ?=

# Outputs
POWER_OUT ?= $(BUILD)/power_picture
POWER_PICTURE ?= $(POWER_OUT)/release_$(POWER_RELEASE).rst
POWER_SRAM_STATS ?= $(POWER_OUT)/sram_stats.txt
POWER_SRAM_WORK = $(POWER_OUT)/sram_$(POWER_RELEASE)
POWER_COMMAND ?= make power-picture

# Libraries of the sign-off's power run, for pin directions and the SRAM's access energies
POWER_CELL_LIB ?= $(PATH_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_MACRO_LIB ?= $(POWER_PATH_SIGNOFF)/power/macro0.lib

POWER_PICTURE_ARGS = --cell-liberty $(POWER_CELL_LIB) --macro-liberty $(POWER_MACRO_LIB) --release $(POWER_RELEASE)
POWER_SRAM_ARGS = --report $(POWER_PATH_SIGNOFF)/report.json --period $(POWER_PERIOD) --release $(POWER_RELEASE)

.PHONY: power-picture power-sram-stats power-picture-selftest

# Count the SRAM accesses of the workload on the release's RTL
power-sram-stats: $(POWER_TREE)/applied $(POWER_RTL_TREE)/applied
	python3 scripts/sram_stats.py run --tree $(POWER_TREE) --rtl-tree $(POWER_RTL_TREE) --monitor-list $(POWER_MONITOR_LIST) \
		--simulate '$(call simulate_threads,{files},{top},1,{plusargs},$(POWER_THREADS))' --work $(POWER_SRAM_WORK) \
		$(POWER_SRAM_ARGS) $(POWER_BENCH_ARGS) --output $(POWER_SRAM_STATS)

# Write the tables of both levels
power-picture: power-sram-stats
	python3 scripts/power_picture.py --partition $(POWER_PATH_SIGNOFF) --top $(POWER_TOP_SIGNOFF) $(POWER_PICTURE_ARGS) \
		--sram-stats $(POWER_SRAM_STATS) --command "$(POWER_COMMAND)" --output $(POWER_PICTURE)

# See both scripts fail on spoiled copies of their inputs
POWER_SELFTEST = $(POWER_OUT)/selftest_$(POWER_RELEASE)

# Copy the partition's report and instance power, and link the rest: $(call power_copy,name)
power_copy = rm -rf $(POWER_SELFTEST)/$(1) && mkdir -p $(POWER_SELFTEST)/$(1)/power && \
	cp $(POWER_PATH_SIGNOFF)/report.json $(POWER_SELFTEST)/$(1)/ && \
	cp $(POWER_PATH_SIGNOFF)/power/instances.tsv $(POWER_SELFTEST)/$(1)/power/ && \
	ln -s $(abspath $(POWER_PATH_SIGNOFF))/layout $(abspath $(POWER_PATH_SIGNOFF))/activity $(POWER_SELFTEST)/$(1)/

# Run a command that must fail with a given message: $(call power_must_fail,name,command,message)
power_must_fail = if $(2) > $(POWER_SELFTEST)/$(1).log 2>&1; then \
		echo "power-picture-selftest: $(1) passed, but must fail"; exit 1; fi; \
	if ! grep -q '$(3)' $(POWER_SELFTEST)/$(1).log; then \
		cat $(POWER_SELFTEST)/$(1).log; echo "power-picture-selftest: $(1) failed without '$(3)'"; exit 1; fi; \
	echo "power-picture-selftest: $(1) failed as expected: $$(grep FAIL $(POWER_SELFTEST)/$(1).log)"

power_picture_spoiled = python3 scripts/power_picture.py --partition $(POWER_SELFTEST)/$(1) $(POWER_PICTURE_ARGS) \
	--output $(POWER_SELFTEST)/$(1).rst

# Spoiled inputs: the instance power cut short, a line of three fields at its end, one macro's
# power doubled so that the units no longer add up to the report, the report without its total,
# and the simulation log without one tap's counts
power_spoil_truncated = head -n 20000 $(POWER_PATH_SIGNOFF)/power/instances.tsv > $(POWER_SELFTEST)/truncated/power/instances.tsv
power_spoil_unparsed = printf 'u_extra\tsg13g2_buf_1\t1.0\n' >> $(POWER_SELFTEST)/unparsed/power/instances.tsv
power_spoil_sum = awk -F'\t' -v OFS='\t' '$$2 ~ /^RM_/ && !done { $$6 = 2 * $$6; done = 1 } 1' \
	$(POWER_PATH_SIGNOFF)/power/instances.tsv > $(POWER_SELFTEST)/sum/power/instances.tsv
power_spoil_figure = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; \
	json.dump(report, open(sys.argv[2], "w"))' $(POWER_PATH_SIGNOFF)/report.json $(POWER_SELFTEST)/figure/report.json
power_spoil_tap = awk '/^SRAM_MONITOR/ && !done { done = 1; next } 1' $(POWER_SRAM_WORK)/simulation.log > $(POWER_SELFTEST)/tap.sim.log

power-picture-selftest: power-sram-stats
	mkdir -p $(POWER_SELFTEST)
	$(call power_copy,truncated) && $(power_spoil_truncated)
	$(call power_must_fail,truncated,$(call power_picture_spoiled,truncated),no power for instance)
	$(call power_copy,unparsed) && $(power_spoil_unparsed)
	$(call power_must_fail,unparsed,$(call power_picture_spoiled,unparsed),unparsed line)
	$(call power_copy,sum) && $(power_spoil_sum)
	$(call power_must_fail,sum,$(call power_picture_spoiled,sum),unit rows sum to)
	$(call power_copy,figure) && $(power_spoil_figure)
	$(call power_must_fail,figure,$(call power_picture_spoiled,figure),missing figure power_mw)
	$(power_spoil_tap)
	$(call power_must_fail,tap,python3 scripts/sram_stats.py collect --log $(POWER_SELFTEST)/tap.sim.log $(POWER_SRAM_ARGS) \
		--output $(POWER_SELFTEST)/tap_stats.txt,reports taps)
	@echo "power-picture-selftest: 5 spoiled inputs failed as expected"

# Write the power tables of the run records: release 2.0's of run 032, release 2.1's of run 034
# and release 3.0's of run 039
.PHONY: power-tables

power-tables:
	$(MAKE) power-picture POWER_PICTURE=runs/032-power-tables.rst POWER_COMMAND="make power-tables"
	$(MAKE) r21-power-picture POWER_PICTURE=runs/034-power-tables.rst POWER_COMMAND="make power-tables"
	$(MAKE) r30-power-picture POWER_PICTURE=runs/043-power-tables.rst POWER_COMMAND="make power-tables"
	$(MAKE) r31-power-picture POWER_PICTURE=runs/047-power-tables.rst POWER_COMMAND="make power-tables"

.PHONY: r31-power-picture

# Break release 3.1's workload power down as release 3.0's, from its sign-off folders
r31-power-picture:
	$(MAKE) power-picture power-picture-selftest POWER_RELEASE=3_1 POWER_TREE=$(R31_TREE) POWER_RTL_TREE=$(R31_RTL_TREE) \
		POWER_PERIOD=$(R30_PERIOD) POWER_SRAM_STATS=$(BUILD)/power_picture/sram_stats_3_1.txt \
		POWER_MONITOR_LIST=power/files_taps3.f \
		POWER_BENCH_ARGS="--bench-list tb_taps3/files.f --rtl-variable R30_RTL --cases tests/cases/taps3_1"
