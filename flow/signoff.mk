# Sign-off of both levels and the project's own checks

OWN_CHECKS = $(BUILD)/own_checks
FLAT_RESULTS ?= $(BUILD)/flat
OWN_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# Check the newest stitched netlist of each level, routed once it exists
# make signoff sets OWN_STAGE=6_final, so that a missing routed netlist fails.
OWN_STAGE ?=
own_stage = $(if $(OWN_STAGE),$(1)/$(OWN_STAGE)$(2),$(or $(lastword $(wildcard $(1)/3_place$(2) $(1)/6_final$(2))),$(1)/6_final$(2)))
own_netlist = $(call own_stage,$(1),.v)
OWN_PATH := $(PATH_RESULTS)
OWN_TOP := $(TOP_RESULTS)
OWN_PATH_NETLIST = $(call own_netlist,$(OWN_PATH))
OWN_TOP_NETLIST = $(call own_netlist,$(OWN_TOP))
OWN_SIMULATE = '$(call simulate_netlist,{args},{top})'
OWN_PERIOD ?= 7.519
# A release with other partition ports names its own scan and reset benches
OWN_PATH_SCAN_BENCH ?=
OWN_PATH_RESET_BENCH ?=

OWN_CHECK_STEPS := own-scan-path own-scan-top own-reset-path own-reset-top own-ties-path own-ties-top own-targets

.PHONY: signoff own-checks own-checks-selftest $(OWN_CHECK_STEPS)

# Shift a pattern through every chain of each level
own-scan-path:
	python3 scripts/check_scan.py --top dpd_path --chains 4 --netlist $(OWN_PATH_NETLIST) \
		--work $(OWN_CHECKS)/scan_path --simulate $(OWN_SIMULATE)$(if $(OWN_PATH_SCAN_BENCH), --testbench $(OWN_PATH_SCAN_BENCH))

own-scan-top:
	python3 scripts/check_scan.py --top dpd_top --chains 20 --netlist $(OWN_TOP_NETLIST) \
		--block $(OWN_PATH_NETLIST):4 --work $(OWN_CHECKS)/scan_top --simulate $(OWN_SIMULATE)

# Reset each level from the all-unknown state
own-reset-path:
	python3 scripts/check_reset.py --top dpd_path --netlist $(OWN_PATH_NETLIST) --period-ns $(OWN_PERIOD) \
		--work $(OWN_CHECKS)/reset_path --simulate $(OWN_SIMULATE)$(if $(OWN_PATH_RESET_BENCH), --testbench $(OWN_PATH_RESET_BENCH))

own-reset-top:
	python3 scripts/check_reset.py --top dpd_top --netlist $(OWN_TOP_NETLIST) --block $(OWN_PATH_NETLIST) --period-ns $(OWN_PERIOD) \
		--work $(OWN_CHECKS)/reset_top --simulate $(OWN_SIMULATE)

# Hold each constant net to a few loads with no repeater
own-ties-path:
	python3 scripts/check_constant_nets.py --top dpd_path --netlist $(OWN_PATH_NETLIST)

own-ties-top:
	python3 scripts/check_constant_nets.py --top dpd_top --netlist $(OWN_TOP_NETLIST)

# Hold the final layouts and the flat timing to the targets that sign-off does not measure
own-targets:
	python3 scripts/check_targets.py --path-def $(OWN_PATH)/6_final.def --top-def $(OWN_TOP)/6_final.def \
		--path-lef $(OWN_LEF)/sg13g2_stdcell.lef $(OWN_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
		--top-lef $(OWN_PATH)/views/dpd_path.lef --flat $(FLAT_RESULTS) --sdc $(wildcard constraints/*.sdc)

# Run every own check on what is built, and fail if any fails
own-checks:
	@mkdir -p $(OWN_CHECKS)
	@rm -f $(OWN_CHECKS)/failed
	@for step in $(OWN_CHECK_STEPS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || echo $$step >> $(OWN_CHECKS)/failed; \
	done
	@if [ -s $(OWN_CHECKS)/failed ]; then echo "own checks failed: $$(tr '\n' ' ' < $(OWN_CHECKS)/failed)"; exit 1; fi
	@echo "own checks: all passed"

# See each own check fail on a bad input
OWN_BAD = $(OWN_CHECKS)/selftest
own-checks-selftest:
	rm -rf $(OWN_BAD)
	mkdir -p $(OWN_BAD)

	# Cut a chain at its first scan flop
	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(OWN_PATH_NETLIST) > $(OWN_BAD)/path_cut.v
	! python3 scripts/check_scan.py --top dpd_path --chains 4 --netlist $(OWN_BAD)/path_cut.v \
		--work $(OWN_BAD)/scan_cut --simulate $(OWN_SIMULATE) > $(OWN_BAD)/scan_cut.log
	grep -E '^FAIL (chain .* feeds nothing|.* scan flops are on no chain)' $(OWN_BAD)/scan_cut.log

	# Take the scan enable off one flop, which the trace cannot see
	sed "0,/\.SCE([^)]*)/s//.SCE(1'b0)/" $(OWN_PATH_NETLIST) > $(OWN_BAD)/path_no_enable.v
	! python3 scripts/check_scan.py --top dpd_path --chains 4 --netlist $(OWN_BAD)/path_no_enable.v \
		--work $(OWN_BAD)/scan_no_enable --simulate $(OWN_SIMULATE) > $(OWN_BAD)/scan_no_enable.log
	grep -E '^  chain [0-9]+: [0-9]+ flops, [0-9]+ bits compared, [1-9][0-9]* mismatches' $(OWN_BAD)/scan_no_enable.log

	# Take the reset off every flop of the partition
	sed "s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" $(OWN_PATH_NETLIST) > $(OWN_BAD)/path_no_reset.v
	! python3 scripts/check_reset.py --top dpd_path --netlist $(OWN_BAD)/path_no_reset.v \
		--work $(OWN_BAD)/reset_path --simulate $(OWN_SIMULATE) > $(OWN_BAD)/reset_path.log
	grep -E '^  out_valid: unknown in [1-9]' $(OWN_BAD)/reset_path.log

	# Take the reset off every flop of the top's own logic
	sed "s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" $(OWN_TOP_NETLIST) > $(OWN_BAD)/top_no_reset.v
	! python3 scripts/check_reset.py --top dpd_top --netlist $(OWN_BAD)/top_no_reset.v --block $(OWN_PATH_NETLIST) \
		--work $(OWN_BAD)/reset_top --simulate $(OWN_SIMULATE) > $(OWN_BAD)/reset_top.log
	grep -E '^  (dac_valid|s_axi_awready): unknown in [1-9]' $(OWN_BAD)/reset_top.log

	# Put a buffer behind a tie cell, and merge ties past the fanout limit
	python3 scripts/check_constant_nets.py --top dpd_path --netlist $(OWN_PATH_NETLIST) --selftest

	# Drop the SRAMs, widen both channels by 2 um, stretch the die and skew one partition's clock
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r'(u_path_b[12] dpd_path .*?\( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 2000), text); \
		print(re.sub(r'DIEAREA \( 0 0 \) \( (\d+) (\d+) \)', lambda m: 'DIEAREA ( 0 0 ) ( %s %d )' % (m.group(1), int(m.group(2)) * 12 // 10), text), end='')" \
		$(call own_stage,$(OWN_TOP),.def) > $(OWN_BAD)/top_wide.def
	mkdir -p $(OWN_BAD)/flat/func_slow $(OWN_BAD)/flat/func_fast
	printf 'key\tvalue\nperiod\t7.5190\nunextracted\t-\nclock_mean_top\t1.0000\nclock_mean_u_path_a1\t1.3000\nclock_mean_u_path_a2\t1.0000\nclock_mean_u_path_b1\t1.0000\nclock_mean_u_path_b2\t1.0000\n' \
		> $(OWN_BAD)/flat/func_slow/summary.tsv
	sed 's/^unextracted\t-$$/unextracted\ttop/; s/^clock_mean_u_path_a1\t.*/clock_mean_u_path_a1\t1.0000/' \
		$(OWN_BAD)/flat/func_slow/summary.tsv > $(OWN_BAD)/flat/func_fast/summary.tsv
	printf 'create_clock -name clk -period 7.519 [get_ports clk]\nset_max_transition 0.3 -clock_path [all_clocks]\n' > $(OWN_BAD)/clock_slew.sdc
	grep -v ' RM_IHPSG13_1P_256x48_c2_bm_bist + ' $(call own_stage,$(OWN_PATH),.def) > $(OWN_BAD)/path_no_sram.def
	! python3 scripts/check_targets.py --path-def $(OWN_BAD)/path_no_sram.def \
		--path-lef $(OWN_LEF)/sg13g2_stdcell.lef $(OWN_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
		--top-lef $(OWN_PATH)/views/dpd_path.lef --top-def $(OWN_BAD)/top_wide.def --flat $(OWN_BAD)/flat \
		--sdc $(OWN_BAD)/clock_slew.sdc > $(OWN_BAD)/targets.log
	grep -E '^  partition utilization .* FAIL$$' $(OWN_BAD)/targets.log
	grep -E '^  upper channel width \(a1 to b1\) .* 4[1-9][.][0-9]+ um +FAIL$$' $(OWN_BAD)/targets.log
	grep -E '^  die aspect ratio .* FAIL$$' $(OWN_BAD)/targets.log
	grep -E '^  clock arrival u_path_a1 against top, func_slow .* [+]300 ps +FAIL$$' $(OWN_BAD)/targets.log
	grep -E '^  clock arrival across levels, func_fast .* FAIL .*without parasitics' $(OWN_BAD)/targets.log
	grep -E '^  clock-tree slew .* FAIL .*no clock-tree slew report' $(OWN_BAD)/targets.log
	@echo "own checks selftest: every bad input failed as expected"

# Rebuild both levels of the newest release from a clean build to GDS, then
# run sign-off and every own check
# A check that fails lets the later ones run, and the target fails at the end.
# Only SIGNOFF PASS counts, so an open verdict fails here too.
SIGNOFF_FAILED = $(BUILD)/signoff_failed
signoff_level = signoff run signoff/$(1).toml 2>&1 | tee $(BUILD)/signoff_$(1).log; \
	tail -1 $(BUILD)/signoff_$(1).log | grep -q '^SIGNOFF PASS ' || echo "$(1): $$(tail -1 $(BUILD)/signoff_$(1).log)" >> $(SIGNOFF_FAILED)
signoff_verdict = if [ -s $(SIGNOFF_FAILED) ]; then echo "make $(1): FAIL"; cat $(SIGNOFF_FAILED); exit 1; fi; \
	echo "make $(1): PASS"

.PHONY: signoff-releases signoff-release-1.0-1.1 signoff-release-1.2-1.3 signoff-release-2.0 signoff-release-2.1 \
	signoff-release-3.0

signoff:
	rm -rf $(R30) $(R31) $(BUILD)/signoff/dpd_path_3_1 $(BUILD)/signoff/dpd_top_3_1 $(BUILD)/handoff $(SIGNOFF_FAILED)

	# Release 3.0's layouts of both levels to GDS, the start of the ECO
	$(MAKE) r30-layout

	# Release 3.1: the metal-only ECO on the routed partition and its views, then its sign-off
	$(MAKE) r31-designs
	$(MAKE) r31-path || echo "release 3.1 partition layout failed" >> $(SIGNOFF_FAILED)
	$(call signoff_level,dpd_path_3_1)

	# The ECO on the routed top, then its sign-off
	$(MAKE) r31-layout || echo "release 3.1 top layout failed" >> $(SIGNOFF_FAILED)
	$(call signoff_level,dpd_top_3_1)

	# Decks, flat timing, port load, own checks with the spares in use, testbench cross-runs with release 3.0,
	# the power tables and the hand-off views
	$(MAKE) r31-decks || echo "release 3.1 strict antenna or density run failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r31-flat || echo "release 3.1 flat timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r31-port-load || echo "release 3.1 port load timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r31-own-checks || echo "release 3.1 own checks failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r31-cross || echo "release 3.1 testbench cross-runs failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r31-power-picture || echo "release 3.1 power tables failed" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff-release-3.1 || echo "release 3.1 hand-off views failed" >> $(SIGNOFF_FAILED)
	@$(call signoff_verdict,signoff)

# Rebuild and sign off releases 1.0 to 3.0 the same way
# Release 1.1 is an ECO of release 1.0, release 1.2 a new layout of release
# 1.1's design and release 1.3 an ECO of release 1.2, so 1.2 and 1.3 run beside
# the other two once release 1.1's patched sources are there. Releases 2.0,
# 2.1 and 3.0 lay out release 1.3's RTL with their own patches again, so they
# run beside them too. The final files are then held to the checksums recorded
# before the next release.
# Four lanes at once peaked at 43 GB of the machine's 47, so the five lanes
# run three at a time, release 3.0 first, as it takes longest.
SIGNOFF_RELEASE_LANES := signoff-release-3.0 signoff-release-1.0-1.1 signoff-release-1.2-1.3 signoff-release-2.0 \
	signoff-release-2.1
SIGNOFF_RELEASE_JOBS := 3

signoff-releases:
	rm -rf $(PATH_RESULTS) $(PATH_SYNTH) $(TOP_RESULTS) $(FLAT_RESULTS) $(OWN_CHECKS) \
		$(BUILD)/signoff/dpd_path $(BUILD)/signoff/dpd_top $(BUILD)/handoff_release_1_1 $(SIGNOFF_FAILED) \
		$(ANTENNA) $(DENSITY) $(R11) $(BUILD)/signoff/dpd_path_eco $(BUILD)/signoff/dpd_top_eco $(BUILD)/handoff_release_1_0 \
		$(R12) $(BUILD)/signoff/dpd_path_1_2 $(BUILD)/signoff/dpd_top_1_2 $(BUILD)/handoff_release_1_2 \
		$(R13) $(BUILD)/signoff/dpd_path_1_3 $(BUILD)/signoff/dpd_top_1_3 $(R13_HANDOFF) \
		$(R20) $(BUILD)/signoff/dpd_path_2_0 $(BUILD)/signoff/dpd_top_2_0 $(BUILD)/handoff_release_2_0 \
		$(R21) $(BUILD)/signoff/dpd_path_2_1 $(BUILD)/signoff/dpd_top_2_1 $(BUILD)/handoff_release_2_1 \
		$(R30) $(BUILD)/signoff/dpd_path_3_0 $(BUILD)/signoff/dpd_top_3_0 $(BUILD)/handoff_release_3_0
	$(MAKE) r11-trees r11-designs $(R13_TREE)/applied $(R13_RTL_TREE)/applied
	$(MAKE) -k -j$(SIGNOFF_RELEASE_JOBS) $(SIGNOFF_RELEASE_LANES) || echo "a release's sign-off run stopped" >> $(SIGNOFF_FAILED)
	sha256sum -c flow/release_checksums.sha256 || echo "a final file differs from its recorded checksum" >> $(SIGNOFF_FAILED)
	@$(call signoff_verdict,signoff-releases)

# Releases 1.0 and 1.1
# Release 1.0 comes first, and release 1.1 is its ECO.
signoff-release-1.0-1.1:
	# Partition to GDS, its views, then its sign-off
	$(MAKE) path-route
	$(MAKE) path-views
	$(call signoff_level,dpd_path)

	# Top to GDS, then its sign-off
	$(MAKE) top-route
	$(MAKE) top-gds
	$(call signoff_level,dpd_top)

	# Strict antennas and metal density of both GDS, side by side
	$(MAKE) -k -j2 antenna-strict density || echo "strict antenna or density run failed" >> $(SIGNOFF_FAILED)

	# Flat timing on both levels' parasitics, then the own checks of the routed netlists
	$(MAKE) flat-timing || echo "flat timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) own-checks OWN_STAGE=6_final || echo "own checks failed" >> $(SIGNOFF_FAILED)

	# Release 1.1: the ECO on the routed partition, its views, the top with it, and their sign-off
	$(MAKE) r11-layout || echo "release 1.1 layout failed" >> $(SIGNOFF_FAILED)
	$(call signoff_level,dpd_path_eco)
	$(call signoff_level,dpd_top_eco)

	# Decks, flat timing, own checks and testbench cross-runs of release 1.1
	$(MAKE) r11-decks || echo "release 1.1 strict antenna or density run failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r11-flat || echo "release 1.1 flat timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r11-port-load || echo "release 1.1 port load timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r11-own-checks || echo "release 1.1 own checks failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r11-tests || echo "release 1.1 testbench runs failed" >> $(SIGNOFF_FAILED)

	# Hand-off views of both releases
	$(MAKE) handoff-release-1.1 || echo "release 1.1 hand-off views failed" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff-release-1.0 || echo "release 1.0 hand-off views failed" >> $(SIGNOFF_FAILED)

# Releases 1.2 and 1.3
signoff-release-1.2-1.3:
	# Release 1.2: the partition to GDS with its views and spares, then its sign-off
	$(MAKE) r12-path
	$(call signoff_level,dpd_path_1_2)

	# The top to GDS with its spares, then its sign-off
	$(MAKE) r12-layout
	$(call signoff_level,dpd_top_1_2)

	# Decks, flat timing, port load, own checks with the spare check, and the hand-off views
	$(MAKE) r12-decks || echo "release 1.2 strict antenna or density run failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r12-flat || echo "release 1.2 flat timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r12-port-load || echo "release 1.2 port load timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r12-own-checks || echo "release 1.2 own checks failed" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff-release-1.2 || echo "release 1.2 hand-off views failed" >> $(SIGNOFF_FAILED)

	# Release 1.3: the ECO on the routed partition, its views, then its sign-off
	$(MAKE) r13-path || echo "release 1.3 partition layout failed" >> $(SIGNOFF_FAILED)
	$(call signoff_level,dpd_path_1_3)

	# The ECO on the routed top, then its sign-off
	$(MAKE) r13-layout || echo "release 1.3 top layout failed" >> $(SIGNOFF_FAILED)
	$(call signoff_level,dpd_top_1_3)

	# Decks, flat timing, port load, own checks with the spare check, testbench cross-runs and the hand-off views
	$(MAKE) r13-decks || echo "release 1.3 strict antenna or density run failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r13-flat || echo "release 1.3 flat timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r13-port-load || echo "release 1.3 port load timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r13-own-checks || echo "release 1.3 own checks failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r13-tests R13T_NEW_NETLISTS=1 || echo "release 1.3 testbench runs failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r13-cross-judge-selftest || echo "release 1.3 cross-run judge self-test failed" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff-release-1.3 || echo "release 1.3 hand-off views failed" >> $(SIGNOFF_FAILED)

# Release 2.0: release 1.3's RTL laid out again at 153.6 MHz
signoff-release-2.0:
	# The partition to GDS with its views and spares, then its sign-off
	$(MAKE) r20-path
	$(call signoff_level,dpd_path_2_0)

	# The top to GDS with its spares, then its sign-off
	$(MAKE) r20-layout
	$(call signoff_level,dpd_top_2_0)

	# Decks, flat timing, port load, own checks with the spare check, and the hand-off views
	$(MAKE) r20-decks || echo "release 2.0 strict antenna or density run failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r20-flat || echo "release 2.0 flat timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r20-port-load || echo "release 2.0 port load timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r20-own-checks || echo "release 2.0 own checks failed" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff-release-2.0 || echo "release 2.0 hand-off views failed" >> $(SIGNOFF_FAILED)

# Release 2.1: release 2.0 with fewer register and clock edges, at 153.6 MHz
signoff-release-2.1:
	# The partition to GDS with its views and spares, then its sign-off
	$(MAKE) r21-path
	$(call signoff_level,dpd_path_2_1)

	# The top to GDS with its spares, then its sign-off
	$(MAKE) r21-layout
	$(call signoff_level,dpd_top_2_1)

	# Decks, flat timing, port load, own checks with the spare check, the lockstep comparison with
	# release 1.3, the power picture and the hand-off views
	$(MAKE) r21-decks || echo "release 2.1 strict antenna or density run failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r21-flat || echo "release 2.1 flat timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r21-port-load || echo "release 2.1 port load timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r21-own-checks || echo "release 2.1 own checks failed" >> $(SIGNOFF_FAILED)
	$(MAKE) lockstep lockstep-selftest || echo "release 2.1 lockstep comparison failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r21-power-picture || echo "release 2.1 power picture failed" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff-release-2.1 || echo "release 2.1 hand-off views failed" >> $(SIGNOFF_FAILED)

# Release 3.0: three taps and the coefficient burst at 133 MHz, the start of release 3.1's ECO
signoff-release-3.0:
	# The partition to GDS on the second budget set with its views and spares, then its sign-off
	$(MAKE) r30-designs
	$(MAKE) r30-path
	$(call signoff_level,dpd_path_3_0)

	# The top to GDS with its spares, then its sign-off
	$(MAKE) r30-layout
	$(call signoff_level,dpd_top_3_0)

	# Decks, flat timing, port load, own checks with the spare check, the power picture and the hand-off views
	$(MAKE) r30-decks || echo "release 3.0 strict antenna or density run failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r30-flat || echo "release 3.0 flat timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r30-port-load || echo "release 3.0 port load timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r30-own-checks || echo "release 3.0 own checks failed" >> $(SIGNOFF_FAILED)
	$(MAKE) r30-power-picture || echo "release 3.0 power picture failed" >> $(SIGNOFF_FAILED)
	$(MAKE) handoff-release-3.0 || echo "release 3.0 hand-off views failed" >> $(SIGNOFF_FAILED)
