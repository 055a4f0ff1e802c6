# Lockstep comparison of a release with release 1.3, at every port in every cycle

LOCKSTEP := $(BUILD)/lockstep
LOCKSTEP_CANDIDATE ?= 2.1
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
LOCKSTEP_RANDOM_SEEDS ?= 13 14 15 16
LOCKSTEP_FOUR_STATE_SEEDS ?= 17 18 19 20
LOCKSTEP_JOBS ?= 4
LOCKSTEP_WORKLOAD := tests/cases/workload.stim.hex

# Start comparing random-start runs after the workload's first reset and full load (cycle 1,091),
# because ports that no reset clears differ until then.
LOCKSTEP_RANDOM_COMPARE_FROM := 1200

# Tree under test and its folder
LOCKSTEP_TREE = $(if $(filter 2.1,$(LOCKSTEP_CANDIDATE)),$(R21_RTL_TREE),$(if $(filter 1.3,$(LOCKSTEP_CANDIDATE)),$(R13_RTL_TREE),$(error LOCKSTEP_CANDIDATE is 2.1 or 1.3)))
LOCKSTEP_OUT = $(LOCKSTEP)/release_$(subst .,_,$(LOCKSTEP_CANDIDATE))
LOCKSTEP_REFERENCE := $(LOCKSTEP)/reference

LOCKSTEP_GATE_MODEL := $(LOCKSTEP)/bench/models/sg13g2_slgcp_1.v
LOCKSTEP_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
LOCKSTEP_COMMON := lockstep/lockstep_pkg.sv lockstep/lockstep_sram_watch.sv

.PHONY: lockstep lockstep-identity lockstep-builds lockstep-runs lockstep-summary lockstep-selftest lockstep-force

# Copy release 1.3 with every module and package prefixed, and the tree under test as it is
$(LOCKSTEP_REFERENCE)/files.f: $(R13_RTL_TREE)/applied scripts/prefix_modules.py
	python3 scripts/prefix_modules.py --source $(R13_RTL_TREE)/rtl --out $(@D) --prefix ref_ --ports dpd_top dpd_path

$(LOCKSTEP_OUT)/candidate/files.f: $(LOCKSTEP_TREE)/applied scripts/prefix_modules.py $(LOCKSTEP_REFERENCE)/files.f
	python3 scripts/prefix_modules.py --source $(LOCKSTEP_TREE)/rtl --out $(@D) --ports dpd_top dpd_path
	diff $(LOCKSTEP_REFERENCE)/ports.txt $(@D)/ports.txt || { echo "lockstep: the ports differ from release 1.3's"; rm $@; exit 1; }

# Write the clock gate cell model
$(LOCKSTEP_GATE_MODEL):
	BENCH_BUILD=$(LOCKSTEP)/bench bash tests/run_bench.sh --models-only

# List the files of a bench: $(call lockstep_files,candidate list,extra files,bench)
lockstep_files = { echo +define+FUNCTIONAL; echo -f $(abspath $(LOCKSTEP_REFERENCE)/files.f); echo -f $(abspath $(1)); \
	for file in $(2) $(LOCKSTEP_SRAM_MODELS) $(LOCKSTEP_GATE_MODEL) $(LOCKSTEP_COMMON) lockstep/lockstep_$(3)_tb.sv; do \
	echo $$file; done; }

$(LOCKSTEP_OUT)/%.f: $(LOCKSTEP_OUT)/candidate/files.f $(LOCKSTEP_REFERENCE)/files.f
	$(call lockstep_files,$<,,$*) > $@

# Build a bench with both copies
$(LOCKSTEP_OUT)/obj_top/Vlockstep_top_tb: $(LOCKSTEP_OUT)/top.f $(LOCKSTEP_GATE_MODEL) $(LOCKSTEP_COMMON) lockstep/lockstep_top_tb.sv
	@echo "lockstep: building the top bench of release $(LOCKSTEP_CANDIDATE) against release 1.3"
	$(call simulate_build,$<,lockstep_top_tb,$(@D),$(LOCKSTEP_OUT)/build_top.log)

$(LOCKSTEP_OUT)/obj_path/Vlockstep_path_tb: $(LOCKSTEP_OUT)/path.f $(LOCKSTEP_GATE_MODEL) $(LOCKSTEP_COMMON) lockstep/lockstep_path_tb.sv
	@echo "lockstep: building the partition bench of release $(LOCKSTEP_CANDIDATE) against release 1.3"
	$(call simulate_build,$<,lockstep_path_tb,$(@D),$(LOCKSTEP_OUT)/build_path.log)

# Command of one run: $(call lockstep_command,bench,zero|random|four,seed,folder)
lockstep_plusargs = +seed=$(3) +workload=$(LOCKSTEP_WORKLOAD) $(if $(filter random,$(2)),+compare_from=$(LOCKSTEP_RANDOM_COMPARE_FROM))
lockstep_command = $(if $(filter four,$(2)),$(call simulate_threads,$(4)/$(1).f,lockstep_$(1)_tb,$(3),$(call lockstep_plusargs,$(1),$(2),$(3)),1),$(4)/obj_$(1)/Vlockstep_$(1)_tb $(call lockstep_plusargs,$(1),$(2),$(3)) $(call two_state_start,$(2),$(3)))

# Run one bench and record PASS or FAIL: $(call lockstep_run,name,command,log)
lockstep_run = start=$$(date +%s%N); $(2) > $(3) 2>&1; status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if [ $$status -eq 0 ] && [ "$$(grep '^LOCKSTEP' $(3) | tail -1)" = "LOCKSTEP PASS" ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result" > $(3).result; printf "%-24s %s %7d ms  %s\n" $(1) $$result $$milliseconds "$$(grep -m 1 'LOCKSTEP MISMATCH\|LOCKSTEP FAIL' $(3))"

LOCKSTEP_RUNS := $(foreach bench,top path,$(foreach seed,$(LOCKSTEP_SEEDS),$(bench)-zero-$(seed)) \
	$(foreach seed,$(LOCKSTEP_RANDOM_SEEDS),$(bench)-random-$(seed)) $(foreach seed,$(LOCKSTEP_FOUR_STATE_SEEDS),$(bench)-four-$(seed)))
LOCKSTEP_LOGS = $(addprefix $(LOCKSTEP_OUT)/logs/,$(addsuffix .log,$(LOCKSTEP_RUNS)))

lockstep_word = $(word $(1),$(subst -, ,$(2)))

$(LOCKSTEP_OUT)/logs/%.log: lockstep-force
	@mkdir -p $(@D)
	@rm -f $@.result
	@$(call lockstep_run,$*,$(call lockstep_command,$(call lockstep_word,1,$*),$(call lockstep_word,2,$*),$(call lockstep_word,3,$*),$(LOCKSTEP_OUT)),$@)

lockstep-builds: $(LOCKSTEP_OUT)/obj_top/Vlockstep_top_tb $(LOCKSTEP_OUT)/obj_path/Vlockstep_path_tb $(LOCKSTEP_OUT)/top.f $(LOCKSTEP_OUT)/path.f

lockstep-runs: $(LOCKSTEP_LOGS)

# Count the results, where a missing one is a failure
lockstep-summary:
	@passed=0; failed=0; for log in $(LOCKSTEP_LOGS); do \
		if [ "$$(cat $$log.result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "lockstep of release $(LOCKSTEP_CANDIDATE) against release 1.3: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Build both benches one at a time, then run them side by side
lockstep:
	@echo "lockstep: release $(LOCKSTEP_CANDIDATE) from $(LOCKSTEP_TREE) against release 1.3"
	$(MAKE) -j1 lockstep-builds
	$(MAKE) -j $(LOCKSTEP_JOBS) -k lockstep-runs
	@$(MAKE) --no-print-directory lockstep-summary

lockstep-identity:
	$(MAKE) lockstep LOCKSTEP_CANDIDATE=1.3

# Mutants of the tree under test, each a wrapper that spoils one module at its ports
# The wrapper takes the module's name and port list, and the module is renamed <name>_unspoiled.
LOCKSTEP_MUTANTS := output_align_stale config_decoder_previous_header config_decoder_late_release tap_delay_older_magnitude
LOCKSTEP_MUTANT_MODULE_output_align_stale := output_align
LOCKSTEP_MUTANT_BENCH_output_align_stale := top
LOCKSTEP_MUTANT_MODULE_config_decoder_previous_header := config_decoder
LOCKSTEP_MUTANT_BENCH_config_decoder_previous_header := top
LOCKSTEP_MUTANT_MODULE_config_decoder_late_release := config_decoder
LOCKSTEP_MUTANT_BENCH_config_decoder_late_release := top
LOCKSTEP_MUTANT_MODULE_tap_delay_older_magnitude := tap_delay
LOCKSTEP_MUTANT_BENCH_tap_delay_older_magnitude := path

# Build one mutant and require that both simulators see it differ from release 1.3
$(LOCKSTEP_OUT)/mutants/%/result: lockstep/mutants/%.svh scripts/mutant_wrapper.py $(LOCKSTEP_OUT)/candidate/files.f \
		$(LOCKSTEP_GATE_MODEL) $(LOCKSTEP_COMMON) lockstep/lockstep_top_tb.sv lockstep/lockstep_path_tb.sv lockstep-force
	@rm -rf $(@D)
	@mkdir -p $(@D)
	$(eval lockstep_module := $(LOCKSTEP_MUTANT_MODULE_$*))
	$(eval lockstep_bench := $(LOCKSTEP_MUTANT_BENCH_$*))
	@echo "lockstep selftest: mutant $* of $(lockstep_module) in the $(lockstep_bench) bench"
	python3 scripts/prefix_modules.py --source $(LOCKSTEP_OUT)/candidate --out $(@D)/candidate
	python3 scripts/mutant_wrapper.py --module $(lockstep_module) --source $(@D)/candidate/$(lockstep_module).sv --spoil $< --out $(@D)/wrapper.sv
	sed -i 's/^module $(lockstep_module)\b/module $(lockstep_module)_unspoiled/' $(@D)/candidate/$(lockstep_module).sv
	grep -q '^module $(lockstep_module)_unspoiled\b' $(@D)/candidate/$(lockstep_module).sv
	$(call lockstep_files,$(@D)/candidate/files.f,$(@D)/wrapper.sv,$(lockstep_bench)) > $(@D)/$(lockstep_bench).f
	$(call simulate_build,$(@D)/$(lockstep_bench).f,lockstep_$(lockstep_bench)_tb,$(@D)/obj_$(lockstep_bench),$(@D)/build.log)
	@$(call lockstep_run,$*-zero-$(firstword $(LOCKSTEP_SEEDS)),$(call lockstep_command,$(lockstep_bench),zero,$(firstword $(LOCKSTEP_SEEDS)),$(@D)),$(@D)/zero.log)
	@$(call lockstep_run,$*-four-$(firstword $(LOCKSTEP_FOUR_STATE_SEEDS)),$(call lockstep_command,$(lockstep_bench),four,$(firstword $(LOCKSTEP_FOUR_STATE_SEEDS)),$(@D)),$(@D)/four.log)
	@if [ "$$(cat $(@D)/zero.log.result)" = FAIL ] && [ "$$(cat $(@D)/four.log.result)" = FAIL ] \
		&& grep -q '^LOCKSTEP MISMATCH' $(@D)/zero.log && grep -q '^LOCKSTEP MISMATCH' $(@D)/four.log; then \
		echo caught > $@; echo "lockstep selftest: mutant $* failed the bench as it must"; \
	else echo escaped > $@; echo "lockstep selftest: mutant $* was not caught"; fi

# Show the port check failing on a renamed output, then run every mutant
lockstep-selftest:
	$(MAKE) -j1 $(LOCKSTEP_OUT)/candidate/files.f $(LOCKSTEP_GATE_MODEL)
	rm -rf $(LOCKSTEP_OUT)/mutants/ports
	python3 scripts/prefix_modules.py --source $(LOCKSTEP_OUT)/candidate --out $(LOCKSTEP_OUT)/mutants/ports/source > /dev/null
	sed -i 's/\bdac_valid\b/dac_valid_spoiled/' $(LOCKSTEP_OUT)/mutants/ports/source/dpd_top.sv
	python3 scripts/prefix_modules.py --source $(LOCKSTEP_OUT)/mutants/ports/source --out $(LOCKSTEP_OUT)/mutants/ports/copy \
		--ports dpd_top dpd_path > /dev/null
	! diff $(LOCKSTEP_REFERENCE)/ports.txt $(LOCKSTEP_OUT)/mutants/ports/copy/ports.txt
	@echo "lockstep selftest: the port check failed on a renamed output as it must"
	-$(MAKE) -j1 -k $(foreach mutant,$(LOCKSTEP_MUTANTS),$(LOCKSTEP_OUT)/mutants/$(mutant)/result)
	@caught=0; escaped=0; for mutant in $(LOCKSTEP_MUTANTS); do \
		if [ "$$(cat $(LOCKSTEP_OUT)/mutants/$$mutant/result 2>/dev/null)" = caught ]; then caught=$$((caught + 1)); \
		else escaped=$$((escaped + 1)); fi; \
	done; echo "lockstep selftest on release $(LOCKSTEP_CANDIDATE): $$caught passed, $$escaped failed"; \
	[ $$escaped -eq 0 ]
