# Krazen-DPD build

SHELL := /bin/bash
BUILD ?= build

.PHONY: all test bench bench-4state model cases

all: test

include tools/tools.mk
include flow/dpd_path.mk
include flow/dpd_top.mk
include flow/flat.mk
include flow/port_load.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/decks.mk
include flow/release_1_1.mk
include flow/spares.mk
include flow/release_1_2.mk
include flow/release_1_3.mk
include flow/release_1_3_tests.mk
include flow/eco.mk
include flow/metal_eco.mk
include flow/release_2_0.mk
include flow/release_2_1.mk
include flow/power.mk
include flow/lockstep.mk
include flow/term_check.mk
include flow/release_3_0.mk
include flow/release_3_0_tests.mk
include flow/release_3_1.mk
include flow/release_3_1_tests.mk

# Run the testbench and the model checks
test: model bench

model:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

bench:
	bash tests/run_bench.sh

# Run one testbench run in four-state simulation
TEST ?= +test=workload
bench-4state:
	bash tests/run_bench.sh --models-only
	$(call simulate,tb/files.f,dpd_top_tb,1,$(TEST) +period_ns=7.519)

# Check that no asynchronously cleared flop feeds an SRAM input
check-sram-inputs:
	python3 scripts/check_sram_inputs.py $(PATH_RESULTS)/3_place.v

# Show the SRAM input check failing on a spoiled netlist
check-sram-inputs-selftest:
	! python3 scripts/check_sram_inputs.py tests/cases/sram_inputs_async.v
	@echo "check_sram_inputs selftest: the spoiled netlist failed as expected"
