# Spare cells of both levels

# One cluster's cells, with the share and reach of the specification
SPARE_MIX := sg13g2_nand2_1=2,sg13g2_nor2_1=2,sg13g2_inv_1=2,sg13g2_a21oi_1=1,sg13g2_o21ai_1=1,sg13g2_xor2_1=1,sg13g2_mux2_1=1,sg13g2_buf_4=1,sg13g2_sdfrbpq_1=2
SPARE_SHARE := 0.01 0.02
SPARE_MAX_DISTANCE := 200

SPARE_LEFS = $(addprefix $(PATH_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef $(PATH_SRAM).lef)
SPARE_LIMITS = --lib $(PATH_CELL_LIB) --mix $(SPARE_MIX) --share $(SPARE_SHARE) --max-distance $(SPARE_MAX_DISTANCE)

# Check one level's spares: $(call check_spares,level,DEF,extra LEFs)
check_spares = python3 scripts/check_spares.py --level $(1) --def $(2) --lef $(SPARE_LEFS) $(3) $(SPARE_LIMITS)

# Check them after a metal-only change: $(call check_spares_in_use,level,DEF,extra LEFs,frozen DEF)
# Each cluster that the change draws on leaves a gap in the grid, so the reach
# to the complete free clusters is held to the specification's wider limit.
SPARE_ECO_MAX_DISTANCE := 300
check_spares_in_use = $(call check_spares,$(1),$(2),$(3)) --in-use --frozen $(4) --max-distance $(SPARE_ECO_MAX_DISTANCE)

.PHONY: spares-selftest

# See the check fail on spoiled copies of a small DEF that it writes itself
spares-selftest:
	python3 scripts/check_spares.py --level synthetic --selftest --lef $(SPARE_LEFS) $(SPARE_LIMITS)
