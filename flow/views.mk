# ============================================================================
# views.mk  Hand-off views of the final block
# ============================================================================

VIEWS           = $(BUILD)/views
VIEWS_DB        = $(BUILD)/10_final.odb
VIEWS_DEF       = $(BUILD)/10_final.def
VIEWS_SDC       = flow/sdc/views/func.sdc
VIEWS_LOGS      = $(BUILD)/logs
VIEWS_THREADS   = 4
VIEWS_LIBS_slow = $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
VIEWS_LIBS_fast = $(CELL_FAST_LIB) $(MACRO_FAST_LIBS)

VIEWS_FILES     = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib \
                  $(VIEWS)/$(DESIGN).spef

.PHONY: views

# The netlist and the GDS come from the final and gds stages
views: $(VIEWS_DB) $(VIEWS_FILES)
	ls -l $(VIEWS_FILES) $(BUILD)/10_final.v $(BUILD)/10_final.gds

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Signal pins and supply taps are held to the pin plan before the abstract
# is written.
$(VIEWS)/$(DESIGN).lef: $(VIEWS_DB) flow/views_lef.tcl
	@mkdir -p $(VIEWS) $(VIEWS_LOGS)
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --def $(VIEWS_DEF) \
	  --signoff $(SIGNOFF_CFG) --only pins 2>&1 | tee $(VIEWS_LOGS)/views_pins.log
	VIEWS_LEF=$@ $(OPENROAD) flow/views_lef.tcl 2>&1 | tee $(VIEWS_LOGS)/views_lef.log

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction of a database without wires ends without an error and writes
# no SPEF, so the file itself is tested.
$(VIEWS)/$(DESIGN).spef: $(VIEWS_DB) flow/extract.tcl
	@mkdir -p $(VIEWS) $(VIEWS_LOGS)
	@rm -f $@
	EXTRACT_DB=$(VIEWS_DB) EXTRACT_SPEF=$@ \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(VIEWS_LOGS)/views_extract.log
	@test -s $@ || { echo "no parasitics extracted from $(VIEWS_DB)"; exit 1; }

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS)/$(DESIGN).spef $(VIEWS_SDC) flow/views_liberty.tcl
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$(VIEWS)/$(DESIGN).spef VIEWS_LIBERTY=$@ \
	  $(OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(VIEWS_LOGS)/views_$*.log
