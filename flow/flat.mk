# Flat timing across the hierarchy and the partition budgets

# Take each level's netlist and parasitics from its own sign-off run, so that
# both come from one layout even while the layout is being redone.
FLAT_RESULTS := $(BUILD)/flat
FLAT_PATH_NETLIST ?= $(BUILD)/signoff/dpd_path/layout/final.v
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/dpd_top/layout/final.v
FLAT_PATH_SPEF_DIR ?= $(BUILD)/signoff/dpd_path/parasitics
FLAT_TOP_SPEF_DIR ?= $(BUILD)/signoff/dpd_top/parasitics
FLAT_SECOND_SDC := constraints/dpd_path_budget2.sdc

# Levels read with parasitics: both, partition (the top without) or none
# Any other choice than both gives figures without wires, which the runs and
# the table mark as estimates.
FLAT_PARASITICS ?= both
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C
flat_path_spef = $(if $(filter both partition,$(FLAT_PARASITICS)),$(FLAT_PATH_SPEF_DIR)/$(FLAT_CORNER_$(1)).spef,none)
flat_top_spef = $(if $(filter both,$(FLAT_PARASITICS)),$(FLAT_TOP_SPEF_DIR)/$(FLAT_CORNER_$(1)).spef,none)

# One flat run: $(call flat_run,mode,corner,folder,other settings)
flat_run = mkdir -p $(3) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
	FLAT_PATH_NETLIST=$(FLAT_PATH_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_PATH_SPEF=$(call flat_path_spef,$(2)) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) $(4) \
	$(call layout,flow/flat_timing.tcl,$(3)/flat.log)

BUDGET_TABLE := python3 scripts/budget_table.py --runs $(FLAT_RESULTS) --sdc constraints/dpd_path.sdc

.PHONY: flat-timing budget-table budget-table-second budget-derive flat-selftest

flat-timing flat-selftest: LAYOUT_THREADS = 2

# Time the chip flat in both modes at both corners
flat-timing:
	$(call flat_run,func,slow,$(FLAT_RESULTS)/func_slow)
	$(call flat_run,func,fast,$(FLAT_RESULTS)/func_fast)
	$(call flat_run,shift,slow,$(FLAT_RESULTS)/shift_slow)
	$(call flat_run,shift,fast,$(FLAT_RESULTS)/shift_fast)

# Write the budget table from the flat runs
budget-table:
	$(BUDGET_TABLE) --rst doc/budgets.rst $(if $(wildcard $(FLAT_SECOND_SDC)),--second $(FLAT_SECOND_SDC))

# Write the table of the second budget set against the flat runs of the
# layouts that were closed to it
budget-table-second:
	$(BUDGET_TABLE) --budget $(FLAT_SECOND_SDC) --rst doc/budgets_second.rst

# Derive the second budget set and write the table with it
budget-derive:
	$(BUDGET_TABLE) --rst doc/budgets.rst --derive $(FLAT_SECOND_SDC)

# See the flat run and the table fail on spoiled inputs
FLAT_SELFTEST := $(FLAT_RESULTS)/selftest
flat-selftest:
	rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	! ( $(call flat_run,func,slow,$(FLAT_SELFTEST)/no_spef,FLAT_PATH_SPEF=$(FLAT_SELFTEST)/missing.spef) )
	grep -q 'FAIL: missing input: .*$(FLAT_SELFTEST)/missing.spef' $(FLAT_SELFTEST)/no_spef/flat.log
	awk '/^\*D_NET/ {count++} count <= 1000' $(call flat_path_spef,slow) > $(FLAT_SELFTEST)/short.spef
	! ( $(call flat_run,func,slow,$(FLAT_SELFTEST)/short_spef,FLAT_PATH_SPEF=$(FLAT_SELFTEST)/short.spef FLAT_TOP_SPEF=none) )
	grep -q 'FAIL: [0-9]* partition drivers have no parasitics' $(FLAT_SELFTEST)/short_spef/flat.log
	sed '0,/^ sg13g2_buf_1 /s// sg13g2_buf_99 /' $(FLAT_PATH_NETLIST) > $(FLAT_SELFTEST)/unlinked.v
	! ( $(call flat_run,func,slow,$(FLAT_SELFTEST)/unlinked,FLAT_PATH_NETLIST=$(FLAT_SELFTEST)/unlinked.v FLAT_PATH_SPEF=none FLAT_TOP_SPEF=none) )
	grep -q 'FAIL: 4 cells have no library cell' $(FLAT_SELFTEST)/unlinked/flat.log
	! ( $(call flat_run,func,slow,$(FLAT_SELFTEST)/no_context,FLAT_CONTEXT_PATHS=0) )
	grep -q 'FAIL: FLAT_CONTEXT_PATHS must be a whole number from 1' $(FLAT_SELFTEST)/no_context/flat.log
	for run in func_slow func_fast shift_slow shift_fast; do \
		mkdir -p $(FLAT_SELFTEST)/runs/$$run && cp $(FLAT_RESULTS)/$$run/*.tsv $(FLAT_SELFTEST)/runs/$$run/ || exit 1; \
	done
	python3 scripts/budget_table.py --runs $(FLAT_SELFTEST)/runs --rst $(FLAT_SELFTEST)/good.rst
	grep -v '^u_path_b2	' $(FLAT_RESULTS)/func_slow/ports.tsv > $(FLAT_SELFTEST)/runs/func_slow/ports.tsv
	! python3 scripts/budget_table.py --runs $(FLAT_SELFTEST)/runs --rst $(FLAT_SELFTEST)/bad.rst > $(FLAT_SELFTEST)/context.log
	grep 'has no row for u_path_b2/' $(FLAT_SELFTEST)/context.log
	cp $(FLAT_RESULTS)/func_slow/ports.tsv $(FLAT_SELFTEST)/runs/func_slow/
	grep -v '^setup_worst	' $(FLAT_RESULTS)/shift_fast/summary.tsv > $(FLAT_SELFTEST)/runs/shift_fast/summary.tsv
	! python3 scripts/budget_table.py --runs $(FLAT_SELFTEST)/runs --rst $(FLAT_SELFTEST)/bad.rst > $(FLAT_SELFTEST)/section.log
	grep 'summary.tsv has no setup_worst' $(FLAT_SELFTEST)/section.log
	cp $(FLAT_RESULTS)/shift_fast/summary.tsv $(FLAT_SELFTEST)/runs/shift_fast/
	sed 's/^unextracted\t.*/unextracted\ttop/' $(FLAT_RESULTS)/func_slow/summary.tsv > $(FLAT_SELFTEST)/runs/func_slow/summary.tsv
	! python3 scripts/budget_table.py --runs $(FLAT_SELFTEST)/runs --rst $(FLAT_SELFTEST)/bad.rst \
		--derive $(FLAT_SELFTEST)/bad.sdc > $(FLAT_SELFTEST)/unextracted.log
	grep 'must come from runs with parasitics on both levels' $(FLAT_SELFTEST)/unextracted.log
	rm -r $(FLAT_SELFTEST)/runs/shift_fast
	! python3 scripts/budget_table.py --runs $(FLAT_SELFTEST)/runs --rst $(FLAT_SELFTEST)/bad.rst > $(FLAT_SELFTEST)/corner.log
	grep 'missing flat timing table .*shift_fast' $(FLAT_SELFTEST)/corner.log
	@echo "flat selftest: every spoiled input failed as expected"
