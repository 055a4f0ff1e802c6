# Strict antenna run and metal density of both levels

KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_TECH_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
DECKS = $(BUILD)/decks
# Folder of the levels' layouts, and of the reports
DECK_LAYOUTS = $(BUILD)
DECK_LEVELS = dpd_path dpd_top
ANTENNA = $(DECK_LAYOUTS)/antenna
ANTENNA_LIMIT = 200
ANTENNA_ALLOWED = 220
DENSITY = $(DECK_LAYOUTS)/density
DENSITY_THREADS ?= 2

.PHONY: antenna-strict antenna-strict-selftest density density-selftest

# Write the strict antenna deck from the kit's
# The kit's deck credits a net with a diode that only a higher metal joins. The copy
# judges each layer's ratio with the diodes that are joined up to that layer, and
# reads its rule values from the kit's folder.
$(DECKS)/antenna_strict.drc: $(KIT_DRC)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $< > $@.new
	test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "decks: the kit's antenna deck has changed, four edits expected"; exit 1; }
	mv $@.new $@

# Run a deck unless its report is as new as its layout, deck and rule files
# The reports keep a checksum of their inputs and never depend on the GDS file
# itself, so that no target here can start a layout rule of either level. The
# decks take a relative report path from the layout's folder, and KLayout can
# end with status 0 after an error while writing the report.
run_deck = test -s $(2) || { echo "decks: $(2) is missing or empty"; exit 1; }; \
	mkdir -p $(dir $(4)); \
	sha256sum $(2) $(1) $(7) > $(4).inputs.new; \
	if [ -s $(4) ] && cmp -s $(4).inputs.new $(4).inputs; then \
		rm $(4).inputs.new; echo "decks: $(4) is up to date with $(2)"; exit 0; \
	fi; \
	rm -f $(4) $(4).inputs; \
	echo "decks: $(notdir $(1)) on $(2), log in $(6)"; \
	start=$$(date +%s); \
	klayout -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(4)).new $(5) > $(6) 2>&1 \
		|| { tail -20 $(6); exit 1; }; \
	if grep -q '^ERROR' $(6); then grep '^ERROR' $(6); exit 1; fi; \
	mv $(4).new $(4); \
	mv $(4).inputs.new $(4).inputs; \
	echo "$(3) took $$(($$(date +%s) - start)) s" | tee -a $(6)

# Run the strict deck on one level, single-threaded
$(ANTENNA)/%.lyrdb: $(DECKS)/antenna_strict.drc FORCE
	@$(call run_deck,$<,$(DECK_LAYOUTS)/$*/6_final.gds,$*,$@,-rd threads=1,$(ANTENNA)/$*.log)

# Summarize both levels, and fail on a ratio over the allowance or a report that cannot be read
antenna-strict: $(foreach level,$(DECK_LEVELS),$(ANTENNA)/$(level).lyrdb)
	@failed=""; \
	for level in $(DECK_LEVELS); do \
		python3 scripts/antenna_summary.py --report $(ANTENNA)/$$level.lyrdb --gds $(DECK_LAYOUTS)/$$level/6_final.gds \
			--top $$level --limit $(ANTENNA_LIMIT) --allowed $(ANTENNA_ALLOWED) | tee $(ANTENNA)/$$level.txt; \
		[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "antenna-strict: FAIL on$$failed"; exit 1; fi; \
	echo "antenna-strict: PASS"

# See the summary fail on a drawn gate with a long wire, and on spoiled reports
ANTENNA_BAD = $(ANTENNA)/selftest
antenna-strict-selftest: $(DECKS)/antenna_strict.drc
	rm -rf $(ANTENNA_BAD)
	mkdir -p $(ANTENNA_BAD)

	# Run the deck on three gates with ratios of 600, 210 and 50 and no diode
	python3 tests/cases/antenna_case.py $(ANTENNA_BAD)/antenna_case.gds
	$(call run_deck,$(DECKS)/antenna_strict.drc,$(ANTENNA_BAD)/antenna_case.gds,antenna_case,$(ANTENNA_BAD)/antenna_case.lyrdb,-rd threads=1,$(ANTENNA_BAD)/antenna_case.log)
	! python3 scripts/antenna_summary.py --report $(ANTENNA_BAD)/antenna_case.lyrdb \
		--gds $(ANTENNA_BAD)/antenna_case.gds --top antenna_case > $(ANTENNA_BAD)/summary.log
	grep -E '^case_long +Ant\.b_Metal1 +Metal1 +600\.0 +200 .* FAIL$$' $(ANTENNA_BAD)/summary.log
	grep -E '^case_allowed +Ant\.b_Metal1 +Metal1 +210\.0 +200 .* allowed$$' $(ANTENNA_BAD)/summary.log
	! grep -q case_short $(ANTENNA_BAD)/summary.log
	grep -E '^antenna antenna_case: FAIL, 1 nets over 220' $(ANTENNA_BAD)/summary.log

	# Cut the report short
	head -c 3000 $(ANTENNA_BAD)/antenna_case.lyrdb > $(ANTENNA_BAD)/short.lyrdb
	! python3 scripts/antenna_summary.py --report $(ANTENNA_BAD)/short.lyrdb \
		--gds $(ANTENNA_BAD)/antenna_case.gds --top antenna_case > $(ANTENNA_BAD)/short.log 2>&1
	grep -E '^FAIL cannot read' $(ANTENNA_BAD)/short.log

	# Drop the via rules from the report
	python3 -c "import re, sys; print(re.sub(r'<category>\s*<name>Ant\.[df]_.*?</category>', '', open(sys.argv[1]).read(), flags=re.S), end='')" \
		$(ANTENNA_BAD)/antenna_case.lyrdb > $(ANTENNA_BAD)/no_vias.lyrdb
	! python3 scripts/antenna_summary.py --report $(ANTENNA_BAD)/no_vias.lyrdb \
		--gds $(ANTENNA_BAD)/antenna_case.gds --top antenna_case > $(ANTENNA_BAD)/no_vias.log 2>&1
	grep -E '^FAIL .* lacks 12 rule categories' $(ANTENNA_BAD)/no_vias.log

	# Ask for a level whose GDS is not there
	! $(MAKE) --no-print-directory $(ANTENNA_BAD)/no_level.lyrdb ANTENNA=$(ANTENNA_BAD) > $(ANTENNA_BAD)/no_gds.log 2>&1
	grep -E 'no_level/6_final.gds is missing' $(ANTENNA_BAD)/no_gds.log
	@echo "antenna-strict selftest: every bad input failed as expected"

# Write the density rules with every window listed
# The density deck lists only the windows under a minimum. With both window
# minimums at 100% it lists every window with its density, and the maximums stay
# the kit's. The deck lets the technology file override the default one, so the
# copy merges them in that order and is given as both.
$(DECKS)/density_windows.json: $(KIT_DRC)/sg13g2_tech_default.json $(KIT_TECH_RULES)
	mkdir -p $(@D)
	python3 -c "import json, sys; rules = json.load(open(sys.argv[1])); \
		rules['drc_rules'].update(json.load(open(sys.argv[2]))['drc_rules']); \
		rules['drc_rules'].update(MFil_h=1.0, AFil_g2=1.0); \
		json.dump(rules, open(sys.argv[3], 'w'), indent=1)" $^ $@

DENSITY_RULES = -rd drc_json=$(DECKS)/density_windows.json -rd drc_json_default=$(DECKS)/density_windows.json

# Run the kit's density deck on one level
# With every window listed, the partition takes about a minute and the top ten.
$(DENSITY)/%.lyrdb: $(DECKS)/density_windows.json FORCE
	@$(call run_deck,$(KIT_DRC)/density.drc,$(DECK_LAYOUTS)/$*/6_final.gds,$*,$@,$(DENSITY_RULES) -rd threads=$(DENSITY_THREADS),$(DENSITY)/$*.log,$<)

# Tabulate both levels, and fail on any density over a maximum
density_table = python3 scripts/density_table.py --report $(1).lyrdb --log $(1).log --top $(2) --table $(1).txt \
	--rules $(KIT_DRC)/sg13g2_tech_default.json $(KIT_TECH_RULES)

density: $(foreach level,$(DECK_LEVELS),$(DENSITY)/$(level).lyrdb)
	@failed=""; \
	for level in $(DECK_LEVELS); do \
		$(call density_table,$(DENSITY)/$$level,$$level) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "density: FAIL on$$failed"; exit 1; fi; \
	echo "density: PASS"

# See the table fail on a drawn plate over the maximum, and on spoiled runs
DENSITY_BAD = $(DENSITY)/selftest
density-selftest: $(DECKS)/density_windows.json
	rm -rf $(DENSITY_BAD)
	mkdir -p $(DENSITY_BAD)

	# Run the deck on a 1000 um square with a Metal3 plate over 90% of it
	python3 tests/cases/density_case.py $(DENSITY_BAD)/density_case.gds
	$(call run_deck,$(KIT_DRC)/density.drc,$(DENSITY_BAD)/density_case.gds,density_case,$(DENSITY_BAD)/density_case.lyrdb,$(DENSITY_RULES) -rd threads=1,$(DENSITY_BAD)/density_case.log)
	! $(call density_table,$(DENSITY_BAD)/density_case,density_case) > $(DENSITY_BAD)/table.log
	grep -E '^Metal3 +3 +93\.85 +93\.85 +93\.85 +0 +3 ' $(DENSITY_BAD)/table.log
	grep -E '^FAIL Metal3 window .* at 93\.85% over 75%$$' $(DENSITY_BAD)/table.log
	grep -E '^Metal1: 3 of 3 windows under 25%' $(DENSITY_BAD)/table.log
	grep -E '^density density_case: FAIL' $(DENSITY_BAD)/table.log

	# Cut the report short
	head -c 3000 $(DENSITY_BAD)/density_case.lyrdb > $(DENSITY_BAD)/short.lyrdb
	cp $(DENSITY_BAD)/density_case.log $(DENSITY_BAD)/short.log
	! $(call density_table,$(DENSITY_BAD)/short,density_case) > $(DENSITY_BAD)/short_table.log 2>&1
	grep -E '^FAIL cannot read' $(DENSITY_BAD)/short_table.log

	# Drop the end of the log, as a crash would
	grep -v 'completed in' $(DENSITY_BAD)/density_case.log > $(DENSITY_BAD)/crash.log
	cp $(DENSITY_BAD)/density_case.lyrdb $(DENSITY_BAD)/crash.lyrdb
	! $(call density_table,$(DENSITY_BAD)/crash,density_case) > $(DENSITY_BAD)/crash_table.log 2>&1
	grep -E '^FAIL .* does not show a finished density run' $(DENSITY_BAD)/crash_table.log
	@echo "density selftest: every bad input failed as expected"
