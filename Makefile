# Krazen-DPD build

SHELL := /bin/bash
BUILD ?= build

.PHONY: all test bench model cases lint

all: test

include tools/tools.mk
include flow/dpd_path.mk
-include flow/dpd_top.mk

# Run the testbench and the model checks
test: model bench

model:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

bench:
	bash tests/run_bench.sh
