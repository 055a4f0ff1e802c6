# Release 1.3 tests: the status flags against release 1.2, in both directions

R13T := $(BUILD)/release_1_3_tests

# Trees: the new tests on the new RTL, and release 1.2's tests on release 1.1's RTL
# Release 1.2 lays out release 1.1's design again, so its testbench is release 1.1's.
R13T_TREE ?= $(R13_TREE)
R13T_RTL_TREE ?= $(R13_RTL_TREE)
R13T_OLD_TREE ?= $(R11_TREE)

# Final netlists of release 1.2
R13T_OLD_PATH_NETLIST ?= $(R12_PATH)/6_final.v
R13T_OLD_TOP_NETLIST ?= $(R12_TOP)/6_final.v

# Final netlists of release 1.3
# Its RTL stands in for them until its layouts exist. Run with R13T_NEW_NETLISTS=1 once they do.
R13T_NEW_PATH_NETLIST ?= $(R13_PATH)/6_final.v
R13T_NEW_TOP_NETLIST ?= $(R13_TOP)/6_final.v
R13T_NEW_PATH_FILES = $(if $(R13T_NEW_NETLISTS),$(R13T_NEW_PATH_NETLIST),$(addprefix $(R13T_RTL_TREE)/,$(PATH_RTL)))
R13T_NEW_TOP_FILES = $(if $(R13T_NEW_NETLISTS),$(R13T_NEW_PATH_NETLIST) $(R13T_NEW_TOP_NETLIST),$(addprefix $(R13T_RTL_TREE)/,$(TOP_RTL)))

R13T_SIMULATE = '$(call simulate_netlist,{args},{top})'

# Run a tree's testbench in its own bench folder: $(call r13t_bench,tree,folder name)
# The file list names build/bench/models, so the tree's build/bench is linked to that folder.
R13T_BENCH := $(abspath $(R13T))/bench
r13t_bench = mkdir -p $(R13T_BENCH)/$(2) $(1)/build && ln -sfn $(R13T_BENCH)/$(2) $(1)/build/bench && \
	BENCH_BUILD=$(R13T_BENCH)/$(2) bash $(1)/tests/run_bench.sh

.PHONY: r13-tests r13-test r13-cross-new-bench r13-cross-old-bench r13-cross-judge-selftest

# Run all three
r13-tests: r13-test r13-cross-new-bench r13-cross-old-bench

# Run the model checks and both testbenches on the tree with all four patches
r13-test: $(R13T_TREE)/applied
	@echo "r13-test: model checks and testbench of release 1.3, log in $(R13T)/test.log"
	mkdir -p $(R13T)
	set -o pipefail; { (cd $(R13T_TREE) && python3 -m pytest -q -p no:cacheprovider model) && \
		$(call r13t_bench,$(R13T_TREE),tree); } 2>&1 | tee $(R13T)/test.log

# Run release 1.3's testbench on release 1.2's netlists
# It must fail, and only on readback bit 12 of a threshold read and bit 120 of a readback header,
# where the netlist returns 0 and the received bit. Replayed cases must fail on exactly the lines
# where release 1.2's model differs from their vectors.
r13-cross-new-bench: $(R13T_TREE)/applied $(R13T_OLD_TREE)/applied
	@echo "r13-cross-new-bench: release 1.3 testbench on release 1.2's netlists, log in $(R13T)/cross_new_bench.log"
	mkdir -p $(R13T)
	python3 scripts/flag_cross.py run --tree $(R13T_TREE) --work $(R13T)/new_bench \
		--top-files $(R13T_OLD_PATH_NETLIST) $(R13T_OLD_TOP_NETLIST) --path-files $(R13T_OLD_PATH_NETLIST) \
		--simulate $(R13T_SIMULATE) > $(R13T)/cross_new_bench.log 2>&1; \
		echo "testbench exit status $$?" >> $(R13T)/cross_new_bench.log
	tail -3 $(R13T)/cross_new_bench.log
	set -o pipefail; python3 scripts/flag_cross.py judge --summary $(R13T)/cross_new_bench.log \
		--logs $(R13T)/new_bench/logs --cases $(R13T_TREE)/tests/cases --design-model $(R13T_OLD_TREE)/model \
		--flags-in bench --must-fail test=flags,xcheck --must-fail path:test=partition,seed=1 \
		--title r13-cross-new-bench | tee $(R13T)/cross_new_judge.log

# Run release 1.2's testbench on release 1.3's netlists and report the outcome
# Either outcome is reported. The target fails only when the testbench cannot run or fails on
# anything but a flag bit, where the design returns the flag and the testbench expects 0 in bit 12
# or the received bit 120. That partition bench checks scan_out as 0, which a stitched netlist
# does not hold in mode func, so those failures are counted apart.
r13-cross-old-bench: $(R13T_OLD_TREE)/applied $(R13T_TREE)/applied $(R13T_RTL_TREE)/applied
	@echo "r13-cross-old-bench: release 1.2 testbench on release 1.3, log in $(R13T)/cross_old_bench.log"
	mkdir -p $(R13T)
	python3 scripts/flag_cross.py run --tree $(R13T_OLD_TREE) --work $(R13T)/old_bench \
		--top-files $(R13T_NEW_TOP_FILES) --path-files $(R13T_NEW_PATH_FILES) \
		--simulate $(R13T_SIMULATE) > $(R13T)/cross_old_bench.log 2>&1; \
		echo "testbench exit status $$?" >> $(R13T)/cross_old_bench.log
	tail -3 $(R13T)/cross_old_bench.log
	set -o pipefail; python3 scripts/flag_cross.py judge --summary $(R13T)/cross_old_bench.log \
		--logs $(R13T)/old_bench/logs --cases $(R13T_OLD_TREE)/tests/cases --design-model $(R13T_TREE)/model \
		--flags-in design --allow-scan-out --title r13-cross-old-bench | tee $(R13T)/cross_old_judge.log

# See the judge fail on the new testbench's logs with one other bit of a mismatch flipped
r13-cross-judge-selftest:
	rm -rf $(R13T)/selftest && mkdir -p $(R13T)/selftest
	python3 scripts/flag_cross.py spoil --logs $(R13T)/new_bench/logs --out $(R13T)/selftest/logs \
		--run test=flags,xcheck --bit 13
	! python3 scripts/flag_cross.py judge --summary $(R13T)/cross_new_bench.log \
		--logs $(R13T)/selftest/logs --cases $(R13T_TREE)/tests/cases --design-model $(R13T_OLD_TREE)/model \
		--flags-in bench --must-fail test=flags,xcheck --title r13-cross-judge-selftest > $(R13T)/selftest/judge.log
	grep -q '^test=flags,xcheck .* unexplained: BENCH FAIL' $(R13T)/selftest/judge.log
	grep -q '^r13-cross-judge-selftest: FAIL' $(R13T)/selftest/judge.log
	@echo "r13-cross-judge selftest: the spoiled log failed as expected"
