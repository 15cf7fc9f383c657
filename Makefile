# ============================================================================
# Makefile  Flow and check targets for tdec
# ============================================================================

include flow/config.mk
export

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD       ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
SIGNOFF_CFG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
PYTHON      ?= python3
OPENROAD    ?= openroad -no_init -no_splash -exit
YOSYS       ?= yosys

json_list    = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
RTL_FILES        = $(call json_list,files)
RTL_INCLUDE_DIRS = $(call json_list,inc)
ABC_SCRIPT       = flow/abc_delay.script
SDC_FLOW         = flow/sdc/flow.sdc
SDC_FILES        = $(wildcard flow/sdc/*.sdc)
export RTL_FILES RTL_INCLUDE_DIRS ABC_SCRIPT SDC_FLOW BUILD
unexport json_list

.PHONY: all synth floorplan pdn place gplace scan dplace place-timing cts groute route eco final gds layout-picture signoff signoff-releases signoff-checks \
        check-floorplan check-floorplan-final check-floorplan-case check-floorplan-taps-case check-floorplan-gate-case \
        check-placed-case macro-pins path-tables early ci-flow clean FORCE
.DELETE_ON_ERROR:

all: place-timing check-floorplan

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds the hashes of its input files and settings and is rewritten
# only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

KIT_SETTINGS      = THREADS TECH_LEF CELL_LEF MACRO_LEFS CELL_SLOW_LIB MACRO_SLOW_LIBS
SYNTH_SETTINGS    = DESIGN CLOCK_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF DONT_USE_CELLS \
                    TIE_HIGH TIE_LOW RTL_FILES RTL_INCLUDE_DIRS CELL_SLOW_LIB MACRO_SLOW_LIBS \
                    $(if $(CLOCK_GATING),CLOCK_GATING CLOCK_GATING_KEEP CLOCK_GATING_MIN_SIZE)
SYNTH_GATING_FILES = $(if $(CLOCK_GATING),scripts/gate_groups.py $(CLOCK_GATING_KEEP))
FLOORPLAN_SETTINGS = $(KIT_SETTINGS) CORE_UTILIZATION DIE_ASPECT AREA_GROWTH CORE_WIDTH CORE_HEIGHT \
                    UTILIZATION_TOLERANCE CORE_MARGIN SITE \
                    MACRO_COLUMNS MACRO_END_CLEARANCE HALO_PIN_EDGE HALO_OTHER_EDGE \
                    IO_STRIP_MIN_WIDTH MACRO_STRIP_MIN_WIDTH CAPTURE_BAND PIN_LAYER_WEST_EAST PIN_LAYER_SOUTH PIN_PITCH
PDN_SETTINGS      = $(KIT_SETTINGS) MACRO_CELLS HALO_OTHER_EDGE RAIL_WIDTH MACRO_STRIPE_PAIRS \
                    STRAP_TM1_WIDTH STRAP_TM1_PITCH \
                    STRAP_TM2_WIDTH STRAP_TM2_PITCH BUS_TM2_WIDTH TAP_WIDTH TAP_OFFSET
PLACE_SETTINGS    = $(KIT_SETTINGS) PLACE_DENSITY DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_CELL \
                    $(if $(PLACE_OVERFLOW),PLACE_OVERFLOW)
DPLACE_SETTINGS   = $(PLACE_SETTINGS) HALO_PIN_EDGE
SCAN_SETTINGS     = $(KIT_SETTINGS) SCAN_CHAINS
STAGE_COMMON      = flow/load.tcl $(SDC_FILES)

$(BUILD)/stamps/1_synth: FORCE
	$(call stamp,$(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl $(ABC_SCRIPT) $(SYNTH_GATING_FILES),$(SYNTH_SETTINGS))
$(BUILD)/stamps/2_floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(STAGE_COMMON),$(FLOORPLAN_SETTINGS))
$(BUILD)/stamps/3_pdn: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(STAGE_COMMON),$(PDN_SETTINGS))
$(BUILD)/stamps/4_gplace: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(STAGE_COMMON),$(PLACE_SETTINGS))
$(BUILD)/stamps/5_scan: $(BUILD)/4_gplace.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(STAGE_COMMON),$(SCAN_SETTINGS))
$(BUILD)/stamps/6_dplace: $(BUILD)/5_scan.odb FORCE
	$(call stamp,$< flow/detail_place.tcl $(STAGE_COMMON),$(DPLACE_SETTINGS))
$(BUILD)/stamps/place_timing: $(BUILD)/6_dplace.odb FORCE
	$(call stamp,$< flow/report_place.tcl $(STAGE_COMMON),$(PLACE_SETTINGS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:      $(BUILD)/1_synth.v
floorplan:  $(BUILD)/2_floorplan.odb
pdn:        $(BUILD)/3_pdn.odb
gplace:     $(BUILD)/4_gplace.odb
scan:       $(BUILD)/5_scan.odb
dplace:     $(BUILD)/6_dplace.odb
place:      $(BUILD)/6_dplace.odb
place-timing: $(BUILD)/reports/place_timing.txt

$(BUILD)/1_synth.v: $(BUILD)/stamps/1_synth
	@mkdir -p $(BUILD)/logs
	STAGE_DIR=$(BUILD) $(YOSYS) -c flow/synth.tcl -l $(BUILD)/logs/1_synth.log > /dev/null

$(BUILD)/registers.json: $(BUILD)/stamps/1_synth
	@mkdir -p $(BUILD)/logs
	@rm -f $@
	STAGE_DIR=$(BUILD) SYNTH_REGISTERS=$@ $(YOSYS) -c flow/synth.tcl -l $(BUILD)/logs/registers.log > /dev/null
	@test -s $@

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/2_floorplan
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/3_pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

$(BUILD)/4_gplace.odb: $(BUILD)/stamps/4_gplace
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/4_gplace.log

$(BUILD)/5_scan.odb: $(BUILD)/stamps/5_scan
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/5_scan.log

$(BUILD)/6_dplace.odb: $(BUILD)/stamps/6_dplace
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/6_dplace.log

# The layout picture renders without a display
$(BUILD)/reports/place_timing.txt: $(BUILD)/stamps/place_timing
	@mkdir -p $(BUILD)/reports
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_place.tcl 2>&1 | tee $(BUILD)/logs/place_timing.log

# Clock tree, routing and finishing are in flow/backend.mk.

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

FLOORPLAN_DEF ?= $(BUILD)/6_dplace.def

# Settings of flow/config.mk that a release overrides on the make command
# line, handed to the check with their values
FLOORPLAN_SETTINGS_OVERRIDE ?=
FLOORPLAN_REGISTER_NAMES ?=
FLOORPLAN_SET = $(foreach name,$(FLOORPLAN_SETTINGS_OVERRIDE),--set $(name)=$($(name)))

check-floorplan: $(BUILD)/6_dplace.odb
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk $(FLOORPLAN_SET) --def $(FLOORPLAN_DEF) --signoff $(SIGNOFF_CFG)

# The final layout, whose utilization must also not fall below the target
check-floorplan-final: $(BUILD)/10_final.odb
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk $(FLOORPLAN_SET) --def $(BUILD)/10_final.def \
	  --signoff $(SIGNOFF_CFG) --final $(if $(FLOORPLAN_REGISTER_NAMES),--register-names $(FLOORPLAN_REGISTER_NAMES)) \
	  2>&1 | tee $(CHECKS)/floorplan.log

# The check must reject a DEF whose byte-lane pin sits on the north edge
check-floorplan-case:
	@mkdir -p $(BUILD)/logs
	if $(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	    --def tests/cases/floorplan_pin_north.def --only pins > $(BUILD)/logs/floorplan_case.log; then \
	  cat $(BUILD)/logs/floorplan_case.log; echo "check_floorplan.py passed a pin on the wrong edge"; exit 1; \
	fi
	grep 'out_data\[5\] is on the north edge' $(BUILD)/logs/floorplan_case.log

# The taps of run route-6 on the inner buses must fail the tap rule
check-floorplan-taps-case:
	@mkdir -p $(BUILD)/logs
	if $(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	    --def tests/cases/floorplan_taps_route6.def --only taps > $(BUILD)/logs/floorplan_taps_case.log; then \
	  cat $(BUILD)/logs/floorplan_taps_case.log; echo "check_floorplan.py passed taps off the die edge"; exit 1; \
	fi
	grep 'VSS tap at 744.0 31.3: the straight TopMetal2 path to the south edge crosses VDD' $(BUILD)/logs/floorplan_taps_case.log

# The check must reject a clock gate whose SCE is tied low, as Yosys's
# clockgate leaves it
check-floorplan-gate-case:
	@mkdir -p $(BUILD)/logs
	if $(PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	    --def tests/cases/floorplan_gate_sce_low.def --only gates > $(BUILD)/logs/floorplan_gate_case.log; then \
	  cat $(BUILD)/logs/floorplan_gate_case.log; echo "check_floorplan.py passed a clock gate with SCE tied low"; exit 1; \
	fi
	grep -F 'g_ring[0].u_branch.cg_gate_0: SCE comes from tie_low_0 (sg13g2_tielo L_LO), not from scan_en' \
	  $(BUILD)/logs/floorplan_gate_case.log

# The placed-database check must reject a constraint on a port that does
# not exist
check-placed-case: $(BUILD)/5_scan.odb
	@mkdir -p $(BUILD)/logs
	if CHECK_MODE=func CHECK_SDC=tests/cases/sdc_unmatched.sdc CHECK_DB=$(BUILD)/5_scan.odb \
	    $(OPENROAD) flow/check_placed.tcl > $(BUILD)/logs/check_placed_case.log 2>&1; then \
	  cat $(BUILD)/logs/check_placed_case.log; echo "check_placed.tcl passed an unmatched constraint"; exit 1; \
	fi
	grep 'in_vlid' $(BUILD)/logs/check_placed_case.log

# Macro inputs against their drivers and ties after global placement
macro-pins: $(BUILD)/4_gplace.odb
	@mkdir -p $(BUILD)/reports
	REPORT_DB=$< $(OPENROAD) scripts/macro_pin_report.tcl 2>&1 | tee $(BUILD)/reports/macro_pins.txt

# Ten worst setup paths at the slow corner and hold paths at the fast
# corner of a sign-off run, as tables for the run record
PATHS_SIGNOFF ?= $(SIGNOFF_OUT)
PATHS_MODE    ?= func

path-tables:
	@mkdir -p $(BUILD)/reports
	REPORT_RUN=$(PATHS_SIGNOFF)/timing/$(PATHS_MODE)/slow_1p08V_125C REPORT_SIDE=max REPORT_COUNT=10 \
	  $(OPENROAD) scripts/report_paths.tcl > $(BUILD)/reports/paths_setup_slow.rpt
	REPORT_RUN=$(PATHS_SIGNOFF)/timing/$(PATHS_MODE)/fast_1p32V_m40C REPORT_SIDE=min REPORT_COUNT=10 \
	  $(OPENROAD) scripts/report_paths.tcl > $(BUILD)/reports/paths_hold_fast.rpt
	$(PYTHON) scripts/path_table.py $(BUILD)/reports/paths_setup_slow.rpt | tee $(BUILD)/reports/paths_setup_slow.txt
	$(PYTHON) scripts/path_table.py $(BUILD)/reports/paths_hold_fast.rpt | tee $(BUILD)/reports/paths_hold_fast.txt

EARLY_DB ?= $(BUILD)/6_dplace.odb
EARLY_OUT ?= build/flow-early
CI_EARLY_OUT ?= build/ci-early

early: $(EARLY_DB)
	signoff run $(SIGNOFF_CFG) --early $(EARLY_DB) --out $(EARLY_OUT)

# CI runs the flow through global placement and the stitched chains, holds
# them to the floorplan and scan plan, and fails on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or an unconnected
# supply. Halos are judged once the placement is legal.
ci-flow: $(BUILD)/5_scan.odb $(BUILD)/1_synth_named.v check-floorplan-case check-floorplan-taps-case check-placed-case
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk $(FLOORPLAN_SET) --def $(BUILD)/5_scan.def \
	  --signoff $(SIGNOFF_CFG) --only outline,macros,pins,taps,scan,gates,layers
	for mode in func shift capture bist; do \
	  CHECK_MODE=$$mode CHECK_DB=$(BUILD)/5_scan.odb $(OPENROAD) flow/check_placed.tcl 2>&1 | tee $(BUILD)/logs/check_placed_$$mode.log; \
	done
	$(MAKE) early EARLY_DB=$(BUILD)/5_scan.odb EARLY_OUT=$(CI_EARLY_OUT)

clean:
	rm -rf $(BUILD)

FORCE:

include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include flow/gds_checks.mk
include flow/mutants.mk
include flow/eco1.mk
include flow/gated.mk
