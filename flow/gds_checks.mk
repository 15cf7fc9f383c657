# ============================================================================
# gds_checks.mk  Stricter antenna deck and metal density on the GDS
# ============================================================================

CHECKS          ?= build/checks
KLAYOUT         ?= klayout
PYTHON_EXE      ?= python3
KIT_DRC_DECKS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_LAYER_MAP   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

ANTENNA_GDS     ?= $(BUILD)/10_final.gds
ANTENNA_DEF     ?= $(patsubst %.gds,%.def,$(ANTENNA_GDS))
ANTENNA_TOP     ?= $(DESIGN)
ANTENNA_THREADS ?= 4
ANTENNA_DIR     ?= $(CHECKS)/antenna_strict
DENSITY_GDS     ?= $(BUILD)/10_final.gds
DENSITY_TOP     ?= $(DESIGN)

.PHONY: check-antenna-strict check-antenna-strict-case metal-density metal-density-case

# ----------------------------------------------------------------------------
# Antenna ratios without credit for a diode on a higher metal
# ----------------------------------------------------------------------------

# The deck is made from the kit's at run time and takes over half an hour.
# klayout saves a relative report path in the layout's folder, and exits
# with 0 when it cannot, so the paths it gets are absolute.
check-antenna-strict:
	@mkdir -p $(ANTENNA_DIR)
	test -f $(ANTENNA_GDS) || { echo "FAIL: $(ANTENNA_GDS) does not exist"; exit 1; }
	test -f $(ANTENNA_DEF) || { echo "FAIL: $(ANTENNA_DEF) does not exist"; exit 1; }
	$(PYTHON) scripts/antenna_strict_deck.py $(KIT_DRC_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	$(KLAYOUT) -b -r $(abspath $(ANTENNA_DIR))/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	    -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb \
	    -rd threads=$(ANTENNA_THREADS) 2>&1 | tee $(ANTENNA_DIR)/klayout.log
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(ANTENNA_DIR)/antenna.lyrdb --def $(ANTENNA_DEF) \
	    --gds $(ANTENNA_GDS) --lef "$(CELL_LEF) $(MACRO_LEFS)" 2>&1 | tee $(ANTENNA_DIR)/antenna.log

# A gate at 260.58 in an excerpt of the route-6 report must fail
check-antenna-strict-case:
	@mkdir -p $(CHECKS)
	if $(PYTHON) scripts/check_antenna_strict.py tests/cases/antenna_strict/antenna.lyrdb \
	    --def tests/cases/antenna_strict/layout.def --lef "$(CELL_LEF) $(MACRO_LEFS)" > $(CHECKS)/antenna_strict_case.log 2>&1; then \
	  cat $(CHECKS)/antenna_strict_case.log; echo "check_antenna_strict.py passed a gate over 220"; exit 1; \
	fi
	grep 'FAIL: antenna ratio 260.58 over 220 at 475.490 1506.370 (Metal4, g_buffer\[5\]' $(CHECKS)/antenna_strict_case.log

# ----------------------------------------------------------------------------
# Metal density, a report while the block has no fill
# ----------------------------------------------------------------------------

metal-density:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/metal_density.py $(DENSITY_GDS) --top $(DENSITY_TOP) --map $(KIT_LAYER_MAP) \
	    2>&1 | tee $(CHECKS)/metal_density.log

# A layer map without TopMetal2 and a layout without shapes must both stop it
metal-density-case:
	@mkdir -p $(CHECKS)
	if $(PYTHON_EXE) scripts/metal_density.py $(DENSITY_GDS) --map tests/cases/metal_density.map \
	    > $(CHECKS)/metal_density_case.log 2>&1; then \
	  cat $(CHECKS)/metal_density_case.log; echo "metal_density.py ran without TopMetal2 in the layer map"; exit 1; \
	fi
	grep 'FAIL: TopMetal2 drawing, fill or slit layer is not in' $(CHECKS)/metal_density_case.log
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); layout.create_cell("$(DENSITY_TOP)"); \
	    layout.write("$(CHECKS)/metal_density_empty.gds")'
	if $(PYTHON_EXE) scripts/metal_density.py $(CHECKS)/metal_density_empty.gds \
	    > $(CHECKS)/metal_density_empty.log 2>&1; then \
	  cat $(CHECKS)/metal_density_empty.log; echo "metal_density.py reported an empty layout"; exit 1; \
	fi
	grep 'FAIL: .* is empty' $(CHECKS)/metal_density_empty.log
