# Equivalence of release 2.1's term pipeline with release 1.3's

TERM_CHECK := $(BUILD)/term_check
TERM_CHECK_CYCLES ?= 1000000
TERM_CHECK_SEEDS ?= 1 2 3 4
TERM_CHECK_FOUR_STATE_CYCLES ?= 1000000
TERM_CHECK_MUTANT_CYCLES ?= 100000
TERM_CHECK_BENCH := lockstep/term/term_reference.sv lockstep/term/term_candidate.sv lockstep/term/term_check_tb.sv
TERM_CHECK_MODULES := dpd_pkg.sv clock_gate.sv tap_term.sv tap_sum.sv
TERM_CHECK_GATE_MODEL := $(TERM_CHECK)/bench/models/sg13g2_slgcp_1.v

.PHONY: term-check term-check-lint term-check-runs term-check-selftest term-check-force

# Release 2.1's patched RTL, and release 1.3's with its names prefixed
$(TERM_CHECK)/candidate/applied: $(R21_RTL_TREE)/applied
	rm -rf $(@D) && mkdir -p $(@D) && cp -r $(R21_RTL_TREE)/rtl $(@D)/
	touch $@

$(TERM_CHECK)/reference/files.f: $(R13_RTL_TREE)/applied scripts/prefix_modules.py
	python3 scripts/prefix_modules.py --source $(R13_RTL_TREE)/rtl --out $(@D) --prefix ref_

$(TERM_CHECK_GATE_MODEL):
	BENCH_BUILD=$(TERM_CHECK)/bench bash tests/run_bench.sh --models-only

# Spoil one operand of the candidate: the low gain half loses its sign extension
$(TERM_CHECK)/mutant/applied: $(TERM_CHECK)/candidate/applied
	rm -rf $(@D) && mkdir -p $(@D) && cp -r $(TERM_CHECK)/candidate/rtl $(@D)/
	sed -i "s/19'(gain_i_low)/19'(\$$unsigned(gain_i_low))/" $(@D)/rtl/tap_term.sv
	test "$$(grep -c "unsigned(gain_i_low)" $(@D)/rtl/tap_term.sv)" = 1
	touch $@

# List the files of a bench: $(call term_check_files,candidate rtl folder,bench files)
term_check_files = { for file in $(TERM_CHECK_MODULES); do echo $(abspath $(TERM_CHECK)/reference)/ref_$$file; done; \
	for file in $(TERM_CHECK_MODULES); do echo $(abspath $(1))/$$file; done; \
	for file in $(abspath $(2)); do echo $$file; done; }

# Build the bench on a candidate: $(call term_check_build,candidate rtl folder,folder)
term_check_build = mkdir -p $(2) && \
	$(call term_check_files,$(1),$(TERM_CHECK_GATE_MODEL) $(TERM_CHECK_BENCH)) > $(2)/bench.f && \
	echo "term check: building the bench in $(2)" && \
	$(call simulate_build,$(2)/bench.f,term_check_tb,$(2)/obj,$(2)/build.log)

$(TERM_CHECK)/bench/obj/Vterm_check_tb: $(TERM_CHECK)/candidate/applied $(TERM_CHECK)/reference/files.f \
		$(TERM_CHECK_GATE_MODEL) $(TERM_CHECK_BENCH)
	$(call term_check_build,$(TERM_CHECK)/candidate/rtl,$(TERM_CHECK)/bench)

$(TERM_CHECK)/mutant_bench/obj/Vterm_check_tb: $(TERM_CHECK)/mutant/applied $(TERM_CHECK)/reference/files.f \
		$(TERM_CHECK_GATE_MODEL) $(TERM_CHECK_BENCH)
	$(call term_check_build,$(TERM_CHECK)/mutant/rtl,$(TERM_CHECK)/mutant_bench)

# Run one bench and record PASS or FAIL: $(call term_check_run,name,command,log)
term_check_run = start=$$(date +%s); $(2) > $(3) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep '^TERM CHECK' $(3) | tail -1)" = "TERM CHECK PASS" ]; then result=PASS; else result=FAIL; fi; \
	echo $$result > $(3).result; printf "%-20s %s %5d s  %s\n" $(1) $$result $$(( $$(date +%s) - start )) \
	"$$(grep -m 1 'TERM CHECK MISMATCH\|TERM CHECK FAIL' $(3))"

# Random runs: registers from 0 and from random values, then a four-state run
TERM_CHECK_RUNS := $(foreach seed,$(TERM_CHECK_SEEDS),zero-$(seed) random-$(seed)) four-$(firstword $(TERM_CHECK_SEEDS))
TERM_CHECK_LOGS := $(addprefix $(TERM_CHECK)/logs/,$(addsuffix .log,$(TERM_CHECK_RUNS)))
term_check_word = $(word $(1),$(subst -, ,$(2)))
term_check_bench_command = $(TERM_CHECK)/bench/obj/Vterm_check_tb +seed=$(2) +cycles=$(TERM_CHECK_CYCLES) \
	$(call two_state_start,$(1),$(2))
term_check_four_command = $(call simulate_threads,$(TERM_CHECK)/bench/bench.f,term_check_tb,$(1),+seed=$(1) \
	+cycles=$(TERM_CHECK_FOUR_STATE_CYCLES),2)
term_check_command = $(if $(filter four,$(1)),$(call term_check_four_command,$(2)),$(call term_check_bench_command,$(1),$(2)))

$(TERM_CHECK)/logs/%.log: $(TERM_CHECK)/bench/obj/Vterm_check_tb term-check-force
	@mkdir -p $(@D)
	@rm -f $@.result
	@$(call term_check_run,$*,$(call term_check_command,$(call term_check_word,1,$*),$(call term_check_word,2,$*)),$@)

term-check-runs: $(TERM_CHECK_LOGS)
	@passed=0; failed=0; for log in $(TERM_CHECK_LOGS); do \
		if [ "$$(cat $$log.result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "term check runs: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Lint the candidate's modules, each as the top
TERM_CHECK_LINT := $(VERILATE) --lint-only -Wall lockstep/term/lint_waivers.vlt
term_check_lint = $(TERM_CHECK_LINT) --top-module $(2) $(1)/dpd_pkg.sv $(TERM_CHECK_GATE_MODEL) $(1)/clock_gate.sv $(1)/$(2).sv

term-check-lint: $(TERM_CHECK)/candidate/applied $(TERM_CHECK_GATE_MODEL)
	@for module in tap_term tap_sum; do echo "term check: lint of $$module"; \
		$(call term_check_lint,$(TERM_CHECK)/candidate/rtl,$$module) || exit 1; done
	@echo "term check: lint passed"

term-check:
	$(MAKE) term-check-lint
	$(MAKE) -j1 $(TERM_CHECK)/bench/obj/Vterm_check_tb
	$(MAKE) -j 4 -k term-check-runs

# Spoil the candidate and a copy of it; the bench and the lint must each fail
term-check-selftest: $(TERM_CHECK)/mutant_bench/obj/Vterm_check_tb $(TERM_CHECK)/reference/files.f $(TERM_CHECK_GATE_MODEL)
	@echo "term check selftest: the mutant in the bench"
	@$(call term_check_run,mutant-zero-1,$(TERM_CHECK)/mutant_bench/obj/Vterm_check_tb +seed=1 \
		+cycles=$(TERM_CHECK_MUTANT_CYCLES),$(TERM_CHECK)/mutant_bench/zero.log)
	test "$$(cat $(TERM_CHECK)/mutant_bench/zero.log.result)" = FAIL
	grep -q '^TERM CHECK MISMATCH' $(TERM_CHECK)/mutant_bench/zero.log
	@echo "term check selftest: lint of a copy with an unread signal"
	rm -rf $(TERM_CHECK)/lint_spoiled && mkdir -p $(TERM_CHECK)/lint_spoiled && cp $(TERM_CHECK)/candidate/rtl/*.sv $(TERM_CHECK)/lint_spoiled/
	sed -i 's/^endmodule/  logic spare;\n  assign spare = valid[15];\nendmodule/' $(TERM_CHECK)/lint_spoiled/tap_term.sv
	grep -q 'assign spare' $(TERM_CHECK)/lint_spoiled/tap_term.sv
	! $(call term_check_lint,$(TERM_CHECK)/lint_spoiled,tap_term) > $(TERM_CHECK)/lint_spoiled/lint.log 2>&1
	grep -q "UNUSEDSIGNAL.*'spare'" $(TERM_CHECK)/lint_spoiled/lint.log
	@echo "term check selftest: 2 passed, 0 failed"
