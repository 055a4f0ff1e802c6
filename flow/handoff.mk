# Hand-off views of the top level

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast

# Take the routed levels as they are
# The views depend on a record of these files, never on the files themselves,
# so that no hand-off target can start a layout rule of either level.
HANDOFF_INPUTS := $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	$(PATH_RESULTS)/6_final.v $(PATH_RESULTS)/6_final.spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(PATH_RESULTS)/views/dpd_path_$(corner).lib)

HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dpd_top_$(corner).lib) \
	$(HANDOFF)/dpd_top.lef $(HANDOFF)/dpd_top_func.sdc $(HANDOFF)/dpd_top_shift.sdc

# Name each hand-off file and what it holds
define HANDOFF_CONTENTS
dpd_top.gds layout of the top, with dpd_path as its child cell
dpd_top.lef abstract of the top
dpd_top_slow.lib timing view, slow 1.08 V 125 C
dpd_top_typ.lib timing view, typical 1.20 V 25 C
dpd_top_fast.lib timing view, fast 1.32 V -40 C
dpd_top.v final netlist of the top
dpd_path.v final netlist of the partition
dpd_top.spef parasitics of the top, the kit's one RC model
dpd_path.spef parasitics of the partition, the kit's one RC model
dpd_top.sdc constraints, mode chosen by SIGNOFF_MODE
dpd_top_func.sdc functional mode constraints as the timer resolves them
dpd_top_shift.sdc scan shift mode constraints as the timer resolves them
endef
export HANDOFF_CONTENTS

.PHONY: handoff

handoff: LAYOUT_THREADS = 4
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
	VIEW_CORNER=$* VIEW_OUT=$(HANDOFF) VIEW_SDC=$(HANDOFF_WORK)/dpd_top_views.sdc \
	VIEW_PARTITION_LIB=$(PATH_RESULTS)/views/dpd_path_$*.lib \
		$(call layout,flow/dpd_top/views.tcl,$(HANDOFF_WORK)/dpd_top_$*.log)

$(HANDOFF)/dpd_top.lef $(HANDOFF)/dpd_top_func.sdc $(HANDOFF)/dpd_top_shift.sdc: $(HANDOFF)/dpd_top_slow.lib
	@test -s $@ || { echo "handoff: the slow session wrote no $@; remove $< to run it again"; exit 1; }

# Collect the routed files under their hand-off names and write the manifest
handoff: $(HANDOFF_VIEWS)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/dpd_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/dpd_top.v
	cp $(PATH_RESULTS)/6_final.v $(HANDOFF)/dpd_path.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/dpd_top.spef
	cp $(PATH_RESULTS)/6_final.spef $(HANDOFF)/dpd_path.spef
	cp constraints/dpd_top.sdc $(HANDOFF)/dpd_top.sdc
	@cd $(HANDOFF) && rm -f MANIFEST && missing=0 && { \
		printf '%-18s %10s  %-64s  %s\n' file bytes sha256 contents; \
		while read -r name contents; do \
			if [ ! -s $$name ]; then echo "handoff: $$name is missing or empty" >&2; missing=1; continue; fi; \
			printf '%-18s %10s  %-64s  %s\n' $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d' ' -f1) "$$contents"; \
		done <<< "$$HANDOFF_CONTENTS"; \
	} > MANIFEST.new && cat MANIFEST.new && \
	if [ $$missing -ne 0 ]; then rm MANIFEST.new; echo "handoff: FAIL"; exit 1; fi && \
	mv MANIFEST.new MANIFEST && echo "handoff: $$(($$(wc -l < MANIFEST) - 1)) files in $(HANDOFF)"
