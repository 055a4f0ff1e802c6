# Tool commands

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 900

# Lines of a layout log that tell the stage's progress
LAYOUT_PROGRESS := ^([a-z ]+: |\[ERROR|\[WARNING (PDN|PSM|DPL|RSZ-9601)|Error|worst slack|tns |Design area)

# Synthesis with tools/synth.tcl: $(call synthesize,key=value words,log)
synthesize = gatesyn tools/synth.tcl threads=$(SYNTH_THREADS) $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }; grep -E '^(Error|Warning|Note: \[FLOW-04[02]\])' $(2) || true

# Layout stage: $(call layout,script,log)
layout = laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(2) -exit $(1) > /dev/null 2>&1 \
	|| { tail -30 $(2); exit 1; }; grep -E '$(LAYOUT_PROGRESS)' $(2) || true

# Layout session that stops at anything dropped or guessed, such as an SDC name that matches nothing
layout_strict = LAYOUT_SCRIPT=$(1) laypnr --no-guess -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(2) \
	-exit tools/strict_check.tcl > /dev/null 2>&1 \
	|| { tail -30 $(2); exit 1; }; grep -E '$(LAYOUT_PROGRESS)' $(2) || true

# Route session of the metal-only ECO, with the router's options for it: $(call layout_metal_eco,script,log)
layout_metal_eco = LAYOUT_SCRIPT=$(1) laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(2) \
	-exit tools/metal_eco_options.tcl > /dev/null 2>&1 \
	|| { tail -30 $(2); exit 1; }; grep -E '$(LAYOUT_PROGRESS)' $(2) || true

# Equivalence of a netlist with its RTL: $(call equivalence,options)
equivalence = python3 tools/equiv.py --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(1)

# Four-state simulation: $(call simulate,file list,top,seed,plusargs)
SIMULATE = poppy sim
simulate = $(SIMULATE) -f $(1) --top $(2) --seed $(3) $(4)

# Four-state simulation on a set number of threads: $(call simulate_threads,file list,top,seed,plusargs,threads)
simulate_threads = $(SIMULATE) --threads $(5) --build-threads $(5) -f $(1) --top $(2) --seed $(3) $(4)

# Four-state simulation of a netlist with the kit's cell models and no timing: $(call simulate_netlist,argument file,top)
NETLIST_SIM_THREADS ?= 2
simulate_netlist = $(SIMULATE) -nospecify --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) \
	-f $(1) --top $(2) --seed 1

# Mapping of a small Verilog module onto a given set of cells, for the spare ECO
SPARE_MAP = gatesyn tools/spare_map.tcl

# Two-state simulation build of a bench: $(call simulate_build,file list,top,folder,log)
# Registers may start at 0 or at a seeded random value, chosen at run time by two_state_start.
VERILATE = verilator
SIM_BUILD_THREADS ?= 4
simulate_build = $(VERILATE) --binary --timing -j $(SIM_BUILD_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --top $(2) -f $(1) -Mdir $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
two_state_start = $(if $(filter random,$(1)),+verilator+rand+reset+2 +verilator+seed+$(2),+verilator+rand+reset+0)
