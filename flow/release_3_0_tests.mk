# Release 3.0 model checks, testbench and early sign-off

.PHONY: r30-test r30-early-path r30-early-top

# Run the model checks in the patched tree, then every testbench run on the release's RTL
r30-test: $(R30_TREE)/applied $(R30_RTL_TREE)/applied
	@echo "r30-test: model checks and testbench of release 3.0, log in $(R30)/test.log"
	set -o pipefail; { (cd $(R30_TREE) && python3 -m pytest -q -p no:cacheprovider model) && \
		R30_RTL=$(R30_RTL_TREE)/rtl TAPS3_BUILD=$(R30)/bench bash tb_taps3/run_bench.sh; } 2>&1 | tee $(R30)/test.log

# Judge the partition's constraints and taps early, on its placed DEF
r30-early-path: $(R30_DESIGNS)
	$(MAKE) r30-path-place
	signoff run signoff/dpd_path_3_0.toml --early $(R30_PATH)/3_place.def --out $(BUILD)/signoff/dpd_path_3_0.early

# Judge the top's constraints and taps early, on its placed DEF
# The partition is placed and not yet routed, so the run reads its placed views.
R30_EARLY_VIEWS := -D partition_views=$(R30_PATH)/placed_views

r30-early-top: $(R30_DESIGNS)
	$(MAKE) r30-top-place r30-placed-views
	signoff run signoff/dpd_top_3_0.toml --early $(R30_TOP)/3_place.def $(R30_EARLY_VIEWS) --out $(BUILD)/signoff/dpd_top_3_0.early

# Four-state runs of release 3.0's testbench
# The file list names the clock gate model in build/bench, so both targets write it and a copy of the
# list into their own folder.
R30_BENCH_4STATE := $(R30)/bench_4state
R30_BENCH_RTL ?= $(R30_RTL_TREE)/rtl
R30_SIMULATE_4STATE = '$(call simulate_threads,{files},{top},{seed},{plusargs},1)'

.PHONY: r30-bench-4state r30-bench-4state-all

# Run one testbench run
r30-bench-4state: $(R30_RTL_TREE)/applied
	BENCH_BUILD=$(R30_BENCH_4STATE) bash tests/run_bench.sh --models-only
	sed 's#^build/bench/models/#$(R30_BENCH_4STATE)/models/#' tb_taps3/files.f > $(R30_BENCH_4STATE)/files.f
	R30_RTL=$(R30_BENCH_RTL) $(call simulate,$(R30_BENCH_4STATE)/files.f,dpd_top_tb,1,$(TEST) +period_ns=7.519)

# Run every run of tb_taps3/run_bench.sh at traffic seeds 1 to 3, one thread each and four at a time
r30-bench-4state-all: $(R30_RTL_TREE)/applied
	@echo "r30-bench-4state-all: four-state runs at seeds 1 to 3, log in $(R30_BENCH_4STATE)/all.log"
	mkdir -p $(R30_BENCH_4STATE)
	set -o pipefail; R30_RTL=$(R30_BENCH_RTL) TAPS3_BUILD=$(R30_BENCH_4STATE) TAPS3_SIMULATE=$(R30_SIMULATE_4STATE) \
		TAPS3_JOBS=4 bash tb_taps3/run_bench.sh --four-state 2>&1 | tee $(R30_BENCH_4STATE)/all.log
