# Release 3.0 model checks, testbench and early sign-off

.PHONY: r30-test r30-early-path

# Run the model checks in the patched tree, then every testbench run on the release's RTL
r30-test: $(R30_TREE)/applied $(R30_RTL_TREE)/applied
	@echo "r30-test: model checks and testbench of release 3.0, log in $(R30)/test.log"
	set -o pipefail; { (cd $(R30_TREE) && python3 -m pytest -q -p no:cacheprovider model) && \
		R30_RTL=$(R30_RTL_TREE)/rtl TAPS3_BUILD=$(R30)/bench bash tb_taps3/run_bench.sh; } 2>&1 | tee $(R30)/test.log

# Judge the partition's constraints and taps early, on its placed DEF
r30-early-path: $(R30_DESIGNS)
	$(MAKE) r30-path-place
	signoff run signoff/dpd_path_3_0.toml --early $(R30_PATH)/3_place.def --out $(BUILD)/signoff/dpd_path_3_0.early

# Run one testbench run of release 3.0 in four-state simulation
.PHONY: r30-bench-4state

r30-bench-4state: $(R30_RTL_TREE)/applied
	bash tests/run_bench.sh --models-only
	R30_RTL=$(R30_RTL_TREE)/rtl $(call simulate,tb_taps3/files.f,dpd_top_tb,1,$(TEST) +period_ns=7.519)
