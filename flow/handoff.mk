# Hand-off views of both levels and the flat timing

HANDOFF := $(BUILD)/handoff
HANDOFF_RELEASE := 1.1
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_RUNS := func_slow func_fast shift_slow shift_fast
HANDOFF_CONTEXTS := u_path_a1 u_path_a2 u_path_b1 u_path_b2
SIGNOFF_HOME := /opt/signoff

# The speed grade's period, the partition's budget set, and the table it was derived from
HANDOFF_PERIOD := 7.519
HANDOFF_SET := second
HANDOFF_SET_SDC = $(FLAT_SECOND_SDC)
HANDOFF_BASE_RST := doc/budgets.rst
HANDOFF_BASE_NAME := budgets_first.rst
HANDOFF_BASE_TEXT := first budget set against the flat slack of the layouts closed to it, per port and context
HANDOFF_BASE_README := gives the first set against the flat slack of the layouts that were closed to it

# The supply feed points that each level's drop was judged at
HANDOFF_PATH_FEEDS := signoff/dpd_path.feed_two_taps.toml
HANDOFF_TOP_FEEDS := signoff/dpd_top.feed_two_taps.toml

# Take the routed levels as they are
# HANDOFF_PATH and HANDOFF_TOP name the release's layout folders.
HANDOFF_PATH := $(PATH_RESULTS)
HANDOFF_TOP := $(TOP_RESULTS)
# The views depend on a record of these files, never on the files themselves,
# so that no hand-off target can start a layout rule of either level.
HANDOFF_INPUTS := $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/6_final.spef \
	$(HANDOFF_PATH)/6_final.odb $(HANDOFF_PATH)/6_final.gds $(HANDOFF_PATH)/6_final.v $(HANDOFF_PATH)/6_final.spef \
	$(HANDOFF_TOP)/6_final.def $(HANDOFF_PATH)/6_final.def \
	$(HANDOFF_PATH)/views/dpd_path.lef $(PATH_SRAM_LIB) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PATH)/views/dpd_path_$(corner).lib)

# Take the flat runs as they are, too
HANDOFF_FLAT := $(foreach run,$(HANDOFF_RUNS),$(FLAT_RESULTS)/$(run)/summary.tsv $(FLAT_RESULTS)/$(run)/ports.tsv \
	$(foreach context,$(HANDOFF_CONTEXTS),$(FLAT_RESULTS)/$(run)/$(context)_setup.rpt $(FLAT_RESULTS)/$(run)/$(context)_hold.rpt))

HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dpd_top_$(corner).lib) \
	$(HANDOFF)/dpd_top.lef $(HANDOFF)/dpd_top_func.sdc $(HANDOFF)/dpd_top_shift.sdc \
	$(HANDOFF)/dpd_path_func.sdc $(HANDOFF)/dpd_path_shift.sdc

# Name each hand-off file and what it holds
define HANDOFF_CONTENTS
README.txt which constraint files to use in each mode
dpd_top.gds layout of the top, with dpd_path as its child cell
dpd_top.lef abstract of the top
dpd_top_slow.lib timing view of the top, slow 1.08 V 125 C
dpd_top_typ.lib timing view of the top, typical 1.20 V 25 C
dpd_top_fast.lib timing view of the top, fast 1.32 V -40 C
dpd_path.gds layout of the partition
dpd_path.lef abstract of the partition
dpd_path_slow.lib timing view of the partition, slow 1.08 V 125 C
dpd_path_typ.lib timing view of the partition, typical 1.20 V 25 C
dpd_path_fast.lib timing view of the partition, fast 1.32 V -40 C with the SRAM at -55 C
dpd_top.def routed top, with dpd_path as its child cell
dpd_path.def routed partition
dpd_top.v final netlist of the top
dpd_path.v final netlist of the partition
dpd_top.spef parasitics of the top, the kit's one RC model
dpd_path.spef parasitics of the partition, the kit's one RC model
dpd_top_func.sdc top, functional mode constraints as the timer resolves them
dpd_top_shift.sdc top, scan shift mode constraints as the timer resolves them
dpd_path_func.sdc partition, functional mode constraints of the $(HANDOFF_SET) budget set as the timer resolves them
dpd_path_shift.sdc partition, scan shift mode constraints of the $(HANDOFF_SET) budget set as the timer resolves them
dpd_top.sdc source of the top's constraints, mode chosen by SIGNOFF_MODE, needs the sign-off command's SDC procedures
dpd_top_feed_points.toml supply feed points of the top on TopMetal2, at which its static drop was judged
dpd_path_feed_points.toml supply feed points of the partition on TopMetal1, at which its static drop was judged
$(HANDOFF_BASE_NAME) $(HANDOFF_BASE_TEXT)
budgets_$(HANDOFF_SET).rst $(HANDOFF_SET) budget set against the flat slack of the runs in flat, per port and context
endef
export HANDOFF_CONTENTS

# List the flat timing files after the others
handoff_list = echo "$$HANDOFF_CONTENTS"; \
	for run in $(HANDOFF_RUNS); do \
		when="$${run%_*} mode, $${run\#*_} corner"; \
		echo "flat/$$run/summary.tsv flat timing summary, $$when"; \
		for context in $(HANDOFF_CONTEXTS); do \
			echo "flat/$$run/$${context}_setup.rpt worst setup paths of $$context, $$when"; \
			echo "flat/$$run/$${context}_hold.rpt worst hold paths of $$context, $$when"; \
		done; \
	done

# Write a folder's manifest, failing on any listed file that is missing or empty: $(call handoff_manifest,folder)
handoff_manifest = cd $(1) && rm -f MANIFEST && missing=0 && { \
		printf '%-36s %10s  %-64s  %s\n' file bytes sha256 contents; \
		while read -r name contents; do \
			if [ ! -s $$name ]; then echo "handoff: $$name is missing or empty" >&2; missing=1; continue; fi; \
			printf '%-36s %10s  %-64s  %s\n' $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d' ' -f1) "$$contents"; \
		done < <($(handoff_list)); \
	} > MANIFEST.new && cat MANIFEST.new && \
	if [ $$missing -ne 0 ]; then rm MANIFEST.new; echo "handoff: FAIL"; exit 1; fi && \
	mv MANIFEST.new MANIFEST && echo "handoff: $$(($$(wc -l < MANIFEST) - 1)) files in $(1)"

# Read one resolved constraint file in a plain timing session: $(call check_sdc,design,netlist,libraries,sdc,log)
# The session runs in a mount namespace of its own, with an empty folder
# mounted over the sign-off command's installation, so that a file which still
# loads its SDC procedures fails to read as it would on the chip's machines.
check_sdc = CHECK_TOP=$(1) CHECK_NETLIST=$(2) CHECK_LIBERTY="$(3)" CHECK_SDC=$(4) CHECK_HIDDEN=$(SIGNOFF_HOME) \
	unshare --user --map-root-user --mount sh -c 'mount -t tmpfs none $(SIGNOFF_HOME) && exec sta -no_init -no_splash -exit flow/check_sdc.tcl' \
	> $(5) 2>&1; status=$$?; cat $(5); test $$status -eq 0 && grep -q '^check sdc: PASS' $(5)

HANDOFF_PATH_LIBS := $(PATH_CELL_LIB) $(PATH_PLATFORM)/lib/$(PATH_SRAM)_slow_1p08V_125C.lib
define handoff_sdc_checks
	$(call check_sdc,dpd_top,$(HANDOFF)/dpd_top.v,$(TOP_CELL_LIB) $(HANDOFF)/dpd_path_slow.lib,$(HANDOFF)/dpd_top_func.sdc,$(HANDOFF_WORK)/check_dpd_top_func.log)
	$(call check_sdc,dpd_top,$(HANDOFF)/dpd_top.v,$(TOP_CELL_LIB) $(HANDOFF)/dpd_path_slow.lib,$(HANDOFF)/dpd_top_shift.sdc,$(HANDOFF_WORK)/check_dpd_top_shift.log)
	$(call check_sdc,dpd_path,$(HANDOFF)/dpd_path.v,$(HANDOFF_PATH_LIBS),$(HANDOFF)/dpd_path_func.sdc,$(HANDOFF_WORK)/check_dpd_path_func.log)
	$(call check_sdc,dpd_path,$(HANDOFF)/dpd_path.v,$(HANDOFF_PATH_LIBS),$(HANDOFF)/dpd_path_shift.sdc,$(HANDOFF_WORK)/check_dpd_path_shift.log)
endef

# Say which constraint files to use
define HANDOFF_README
Krazen-DPD hand-off, release $(HANDOFF_RELEASE)

This folder holds the routed top level dpd_top, whose four instances
u_path_a1, u_path_a2, u_path_b1 and u_path_b2 are the partition dpd_path,
and the partition's own views, as make handoff collected them from the
routed layouts. MANIFEST lists every file with its size, SHA-256 checksum
and contents.

Constraints

Use the resolved constraint files, one for each level and mode:

    Level      Functional mode      Scan shift mode
    dpd_top    dpd_top_func.sdc     dpd_top_shift.sdc
    dpd_path   dpd_path_func.sdc    dpd_path_shift.sdc

The functional files run the clock at $(HANDOFF_PERIOD) ns with scan_en and test_mode
held low. The shift files run it at 40 ns with both held high. The timer
wrote each file from the routed layout of its level at the slow corner, with
the wires extracted. The port budgets count from the clock pin of the
register nearest the mean clock arrival of that level's tree, which the file
names as the reference pin. The files need only the netlist and the Liberty
views, and make handoff reads each of them in a plain OpenSTA session that
cannot see the sign-off command's installation, failing on any warning or
error. The partition's files hold its $(HANDOFF_SET) budget set, which both levels
were closed to.

dpd_top.sdc is the source of the two top files. It takes its mode from
SIGNOFF_MODE and loads the sign-off command's SDC procedures to find the
reference register, so it reads only where that command is installed. Do not
use it in the chip's timing.

Supply feed points

dpd_top_feed_points.toml gives the points at which the top's static drop
was judged, at the ends of its TopMetal2 straps on the die's edge, and
dpd_path_feed_points.toml those of the partition, where the top's TopMetal2
straps cross its TopMetal1 straps. Feed the top's grid at those ends. Each
file lists the points of VDD and VSS in microns, in that level's own
coordinates.

Flat timing

flat/MODE_CORNER holds the flat timing run of one mode at one corner, with
both netlists linked and the parasitics of both levels read. summary.tsv
gives the run's inputs, worst slacks and mean clock arrivals. For each
instance, INSTANCE_setup.rpt and INSTANCE_hold.rpt give in full first the
worst paths that start or end in the instance and then the worst paths
across its pins, one path per endpoint.

budgets_$(HANDOFF_SET).rst gives the $(HANDOFF_SET) budget set against the flat slack of
these runs, per port and context. $(HANDOFF_BASE_NAME) $(HANDOFF_BASE_README),
from which the $(HANDOFF_SET) set was derived.
endef
export HANDOFF_README

.PHONY: handoff-folder check-handoff-sdc handoff-selftest

handoff-folder: LAYOUT_THREADS = 4
$(HANDOFF)/%: LAYOUT_THREADS = 4

# Check the routed files, and touch the record only when they change
$(HANDOFF_WORK)/inputs.sum: FORCE
	mkdir -p $(@D)
	@missing=""; \
	for file in $(HANDOFF_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
		echo "handoff: missing or empty:$$missing"; \
		echo "handoff: route both levels and write the partition's views first (make top-gds path-views)"; \
		exit 1; \
	fi
	sha256sum $(HANDOFF_INPUTS) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Take the drivers out of the constraints for the views
$(HANDOFF_WORK)/dpd_top_views.sdc: constraints/dpd_top.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

# Write each corner's timing view in a session of its own
$(HANDOFF)/dpd_top_%.lib: $(HANDOFF_WORK)/inputs.sum $(HANDOFF_WORK)/dpd_top_views.sdc flow/dpd_top/views.tcl
	TOP_RESULTS=$(HANDOFF_TOP) VIEW_CORNER=$* VIEW_OUT=$(HANDOFF) VIEW_SDC=$(HANDOFF_WORK)/dpd_top_views.sdc \
	VIEW_PARTITION_LIB=$(HANDOFF_PATH)/views/dpd_path_$*.lib \
		$(call layout,flow/dpd_top/views.tcl,$(HANDOFF_WORK)/dpd_top_$*.log)

$(HANDOFF)/dpd_top.lef $(HANDOFF)/dpd_top_func.sdc $(HANDOFF)/dpd_top_shift.sdc: $(HANDOFF)/dpd_top_slow.lib
	@test -s $@ || { echo "handoff: the slow session wrote no $@; remove $< to run it again"; exit 1; }

# Write the partition's constraints of each mode as the timer resolves them
$(HANDOFF)/dpd_path_%.sdc: $(HANDOFF_WORK)/inputs.sum $(PATH_SDC) flow/dpd_path/resolve_sdc.tcl
	PATH_RESULTS=$(HANDOFF_PATH) RESOLVE_MODE=$* RESOLVE_OUT=$@ $(call layout,flow/dpd_path/resolve_sdc.tcl,$(HANDOFF_WORK)/dpd_path_$*_sdc.log)

# Collect the routed files and the flat timing under their hand-off names,
# check the resolved constraints and write the manifest
# make handoff and make handoff-release-1.0 name the release's folders.
handoff-folder: $(HANDOFF_VIEWS)
	@missing=""; \
	for file in $(HANDOFF_FLAT); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
		echo "handoff: missing or empty:$$missing"; \
		echo "handoff: run the flat timing first (make flat-timing)"; \
		exit 1; \
	fi
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/dpd_top.gds
	cp $(HANDOFF_PATH)/6_final.gds $(HANDOFF)/dpd_path.gds
	cp $(HANDOFF_PATH)/views/dpd_path.lef $(HANDOFF)/dpd_path.lef
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_PATH)/views/dpd_path_$$corner.lib $(HANDOFF)/ || exit 1; done
	cp $(HANDOFF_TOP)/6_final.def $(HANDOFF)/dpd_top.def
	cp $(HANDOFF_PATH)/6_final.def $(HANDOFF)/dpd_path.def
	cp $(HANDOFF_TOP_FEEDS) $(HANDOFF)/dpd_top_feed_points.toml
	cp $(HANDOFF_PATH_FEEDS) $(HANDOFF)/dpd_path_feed_points.toml
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/dpd_top.v
	cp $(HANDOFF_PATH)/6_final.v $(HANDOFF)/dpd_path.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/dpd_top.spef
	cp $(HANDOFF_PATH)/6_final.spef $(HANDOFF)/dpd_path.spef
	cp constraints/dpd_top.sdc $(HANDOFF)/dpd_top.sdc
	rm -rf $(HANDOFF)/flat
	for run in $(HANDOFF_RUNS); do \
		mkdir -p $(HANDOFF)/flat/$$run && \
		cp $(FLAT_RESULTS)/$$run/summary.tsv $(FLAT_RESULTS)/$$run/u_path_*_setup.rpt $(FLAT_RESULTS)/$$run/u_path_*_hold.rpt \
			$(HANDOFF)/flat/$$run/ || exit 1; \
	done
	cp $(HANDOFF_BASE_RST) $(HANDOFF)/$(HANDOFF_BASE_NAME)
	$(BUDGET_TABLE) $(HANDOFF_BUDGET_OPTIONS) --budget $(HANDOFF_SET_SDC) --rst $(HANDOFF)/budgets_$(HANDOFF_SET).rst
	$(handoff_sdc_checks)
	printf '%s\n' "$$HANDOFF_README" > $(HANDOFF)/README.txt
	@$(call handoff_manifest,$(HANDOFF))

# Read the resolved constraints already in the hand-off folder
check-handoff-sdc:
	mkdir -p $(HANDOFF_WORK)
	$(handoff_sdc_checks)

# See the constraint check and the manifest fail on spoiled inputs
HANDOFF_BAD := $(BUILD)/handoff_selftest
handoff-selftest:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)

	# Read the partition's own constraints, which need the sign-off command's procedures
	! ( export SIGNOFF_MODE=func; $(call check_sdc,dpd_path,$(HANDOFF)/dpd_path.v,$(HANDOFF_PATH_LIBS),$(PATH_SDC),$(HANDOFF_BAD)/source.log) )
	grep -q "FAIL: .*couldn't read file \"$(SIGNOFF_HOME)/sdc.tcl\"" $(HANDOFF_BAD)/source.log

	# Name a reference register that the netlist lacks
	sed '0,/_DFF_P_\/CLK}/s//_DFF_X_\/CLK}/' $(HANDOFF)/dpd_path_func.sdc > $(HANDOFF_BAD)/unknown.sdc
	! ( $(call check_sdc,dpd_path,$(HANDOFF)/dpd_path.v,$(HANDOFF_PATH_LIBS),$(HANDOFF_BAD)/unknown.sdc,$(HANDOFF_BAD)/unknown.log) )
	grep -qE '^Warning .*unknown.sdc line [0-9]+, pin .*_DFF_X_/CLK. not found' $(HANDOFF_BAD)/unknown.log

	# Name an SRAM pin that the netlist lacks, which the timer only warns about
	sed 's/A_DOUT\[7\]}/A_DOUT[77]}/' $(HANDOFF)/dpd_path_func.sdc > $(HANDOFF_BAD)/warning.sdc
	! ( $(call check_sdc,dpd_path,$(HANDOFF)/dpd_path.v,$(HANDOFF_PATH_LIBS),$(HANDOFF_BAD)/warning.sdc,$(HANDOFF_BAD)/warning.log) )
	grep -q "FAIL: $$(grep -c 'A_DOUT\[7\]}' $(HANDOFF)/dpd_path_func.sdc) warnings or errors while reading" $(HANDOFF_BAD)/warning.log

	# Empty one listed file and leave out another in a linked copy of the folder
	cp -rs $(abspath $(HANDOFF)) $(HANDOFF_BAD)/folder
	rm $(HANDOFF_BAD)/folder/dpd_path.lef $(HANDOFF_BAD)/folder/flat/shift_fast/u_path_b2_hold.rpt
	touch $(HANDOFF_BAD)/folder/flat/shift_fast/u_path_b2_hold.rpt
	! ( $(call handoff_manifest,$(HANDOFF_BAD)/folder) ) > $(HANDOFF_BAD)/manifest.log 2>&1
	grep -q 'handoff: dpd_path.lef is missing or empty' $(HANDOFF_BAD)/manifest.log
	grep -q 'handoff: flat/shift_fast/u_path_b2_hold.rpt is missing or empty' $(HANDOFF_BAD)/manifest.log
	test ! -e $(HANDOFF_BAD)/folder/MANIFEST.new
	@echo "handoff selftest: every spoiled input failed as expected"

.PHONY: handoff-release-3.1 handoff

# Collect the hand-off views of release 3.1, the current release
handoff-release-3.1:
	$(MAKE) handoff-folder $(call taps3_handoff,$(BUILD)/handoff,3.1,$(R31_PATH),$(R31_TOP),$(R31_FLAT),r31-flat,release 3.0's first-pass layouts)

# Collect release 3.1's views, then those of releases 3.0, 2.1, 2.0 and 1.3 under their own names
handoff: handoff-release-3.1 handoff-release-3.0 handoff-release-2.1 handoff-release-2.0 handoff-release-1.3

