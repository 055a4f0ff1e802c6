# Release 3.1 cross-runs against release 3.0, on the final netlists

R31T := $(BUILD)/release_3_1_tests

# Trees of release 3.1's bench and cases and of release 3.0's
R31T_TREE ?= $(R31_TREE)
R31T_OLD_TREE ?= $(R30_TREE)

# Final netlists of both releases
R31T_OLD_PATH_NETLIST ?= $(R30_PATH)/6_final.v
R31T_OLD_TOP_NETLIST ?= $(R30_TOP)/6_final.v
R31T_NEW_PATH_NETLIST ?= $(R31_PATH)/6_final.v
R31T_NEW_TOP_NETLIST ?= $(R31_TOP)/6_final.v

# Run the bench script's list once each, four runs at a time on one thread each
# Its random-start copies are left out, since a netlist starts from X in the simulator.
R31T_JOBS ?= 4
R31T_TIMEOUT ?= 600
R31T_SIMULATE = '$(call simulate_netlist,{args},{top})'
R31T_RUN = python3 scripts/flag_cross.py run --bench-script tb_taps3/run_bench.sh --simulate $(R31T_SIMULATE) \
	--jobs $(R31T_JOBS) --timeout $(R31T_TIMEOUT)

# Lift release 3.1's limit of 20 errors a run, so that every mismatch is judged and not only the first 20
# Release 3.0's bench has no such plusarg and stops after 20.
R31T_ERROR_LIMIT ?= 100000
R31T_LIMIT = $(if $(R31T_ERROR_LIMIT),--error-limit $(R31T_ERROR_LIMIT))

r31-cross-new-bench r31-cross-old-bench: NETLIST_SIM_THREADS = 1

# Judge with release 3.1's flags: the overrange flag in bit 13 of a threshold readback, and the
# burst-complete flag in bit 119, which release 3.0 returns as the received header bit 23
R31T_JUDGE = python3 scripts/flag_cross.py judge --read-flag-bit 13 --header-flag-bit 119 --model-taps 3 \
	--case-key case --line-counts

.PHONY: r31-cross r31-cross-new-bench r31-cross-old-bench r31-cross-judge-selftest

# Run all three in turn, since the selftest reads the new bench's logs
r31-cross:
	$(MAKE) r31-cross-new-bench
	$(MAKE) r31-cross-old-bench
	$(MAKE) r31-cross-judge-selftest

# Run release 3.1's testbench on release 3.0's netlists
# It must fail, and only on bit 13 of a threshold readback and bit 119 of a readback header.
# Replayed cases must fail on exactly the lines where release 3.0's model differs from their vectors.
r31-cross-new-bench: $(R31T_TREE)/applied $(R31T_OLD_TREE)/applied
	@echo "r31-cross-new-bench: release 3.1 testbench on release 3.0's netlists, log in $(R31T)/cross_new_bench.log"
	mkdir -p $(R31T)
	$(R31T_RUN) $(R31T_LIMIT) --tree $(R31T_TREE) --work $(R31T)/new_bench \
		--top-files $(R31T_OLD_PATH_NETLIST) $(R31T_OLD_TOP_NETLIST) --path-files $(R31T_OLD_PATH_NETLIST) \
		> $(R31T)/cross_new_bench.log 2>&1; echo "testbench exit status $$?" >> $(R31T)/cross_new_bench.log
	tail -4 $(R31T)/cross_new_bench.log
	set -o pipefail; $(R31T_JUDGE) $(R31T_LIMIT) --summary $(R31T)/cross_new_bench.log --logs $(R31T)/new_bench/logs \
		--cases $(R31T_TREE)/tests/cases/taps3_1 --design-model $(R31T_OLD_TREE)/model --flags-in bench \
		--must-fail test=flags,seed=1 --must-fail test=flags,seed=2 --must-fail test=replay,case=flags,xcheck \
		--must-fail path:test=partition,seed=1 --title r31-cross-new-bench | tee $(R31T)/cross_new_judge.log

# Run release 3.0's testbench on release 3.1's netlists and report the outcome
# Either outcome is reported. The target fails when the testbench cannot run, or fails on anything
# but a flag bit, where the design returns the flag and the testbench expects 0 in bit 13 or the
# received bit 119. That bench matches a readback to its read by the header, so a readback whose
# bit 119 differs also fails its count, header and latency checks, which are counted apart.
r31-cross-old-bench: $(R31T_OLD_TREE)/applied $(R31T_TREE)/applied
	@echo "r31-cross-old-bench: release 3.0 testbench on release 3.1's netlists, log in $(R31T)/cross_old_bench.log"
	mkdir -p $(R31T)
	$(R31T_RUN) --tree $(R31T_OLD_TREE) --work $(R31T)/old_bench \
		--top-files $(R31T_NEW_PATH_NETLIST) $(R31T_NEW_TOP_NETLIST) --path-files $(R31T_NEW_PATH_NETLIST) \
		> $(R31T)/cross_old_bench.log 2>&1; echo "testbench exit status $$?" >> $(R31T)/cross_old_bench.log
	tail -4 $(R31T)/cross_old_bench.log
	set -o pipefail; $(R31T_JUDGE) --summary $(R31T)/cross_old_bench.log --logs $(R31T)/old_bench/logs \
		--cases $(R31T_OLD_TREE)/tests/cases/taps3 --design-model $(R31T_TREE)/model --model-release 3.1 \
		--flags-in design --follow-on --title r31-cross-old-bench | tee $(R31T)/cross_old_judge.log

# See the judge fail on spoiled copies of both benches' logs
# The new bench's first mismatch of a flag case gets bit 12, the clip flag, which both releases
# return alike. The old bench's first threshold readback of unknown thresholds, whose bit 13 is
# unknown, gets bit 16, which the unknown digit must not cover.
R31T_SELFTEST := $(R31T)/selftest

r31-cross-judge-selftest:
	@test -f $(R31T)/cross_new_bench.log || { echo "r31-cross-judge-selftest: no logs, run make r31-cross-new-bench"; exit 1; }
	@test -f $(R31T)/cross_old_bench.log || { echo "r31-cross-judge-selftest: no logs, run make r31-cross-old-bench"; exit 1; }
	rm -rf $(R31T_SELFTEST) && mkdir -p $(R31T_SELFTEST)
	python3 scripts/flag_cross.py spoil --logs $(R31T)/new_bench/logs --out $(R31T_SELFTEST)/new_logs \
		--run test=flags,seed=1 --bit 12
	! $(R31T_JUDGE) $(R31T_LIMIT) --summary $(R31T)/cross_new_bench.log --logs $(R31T_SELFTEST)/new_logs \
		--cases $(R31T_TREE)/tests/cases/taps3_1 --design-model $(R31T_OLD_TREE)/model --flags-in bench \
		--must-fail test=flags,seed=1 --title r31-cross-judge-selftest > $(R31T_SELFTEST)/new_judge.log
	grep -q '^test=flags,seed=1 .* unexplained: BENCH FAIL' $(R31T_SELFTEST)/new_judge.log
	grep -q '^r31-cross-judge-selftest: FAIL' $(R31T_SELFTEST)/new_judge.log
	python3 scripts/flag_cross.py spoil --logs $(R31T)/old_bench/logs --out $(R31T_SELFTEST)/old_logs \
		--run test=bus,seed=1 --bit 16
	! $(R31T_JUDGE) --summary $(R31T)/cross_old_bench.log --logs $(R31T_SELFTEST)/old_logs \
		--cases $(R31T_OLD_TREE)/tests/cases/taps3 --design-model $(R31T_TREE)/model --model-release 3.1 \
		--flags-in design --follow-on --title r31-cross-judge-selftest > $(R31T_SELFTEST)/old_judge.log
	grep -q '^test=bus,seed=1 .* unexplained: BENCH FAIL' $(R31T_SELFTEST)/old_judge.log
	grep -q '^r31-cross-judge-selftest: FAIL' $(R31T_SELFTEST)/old_judge.log
	@echo "r31-cross-judge selftest: both spoiled logs failed as expected"
