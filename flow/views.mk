# ============================================================================
# views.mk  Hand-off views of the final block
# ============================================================================

VIEWS           = $(BUILD)/views
VIEWS_WORK      = $(BUILD)/views-work
VIEWS_LOGS      = $(BUILD)/logs
VIEWS_DB        = $(BUILD)/10_final.odb
VIEWS_DEF       = $(BUILD)/10_final.def
VIEWS_NETLIST   = $(BUILD)/10_final.v
VIEWS_GDS       = $(BUILD)/10_final.gds
VIEWS_SIGNOFF  ?= $(SIGNOFF_OUT)
VIEWS_SDC_DIR  ?= flow/sdc/views
VIEWS_THREADS  ?= 4
VIEWS_MODES     = func shift capture bist
VIEWS_NETS      = VDD VSS
VIEWS_LIBS_slow = $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
VIEWS_LIBS_fast = $(CELL_FAST_LIB) $(MACRO_FAST_LIBS)
VIEWS_DOC       = doc/integration.rst
VIEWS_PIN_MARKER ?=
STA            ?= sta -no_init -no_splash -exit

VIEWS_FILES     = $(DESIGN).gds $(DESIGN).v $(DESIGN).lef \
                  $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_slow_early.lib $(DESIGN)_fast_early.lib \
                  $(DESIGN)_slow.spef $(DESIGN)_typ.spef $(DESIGN)_fast.spef \
                  $(foreach mode,$(VIEWS_MODES),$(DESIGN)_$(mode).sdc) \
                  $(DESIGN)_pins.tsv $(DESIGN)_ir.rpt $(DESIGN)_ir.png $(DESIGN)_em.rpt

.PHONY: block-views views-1.0 views-cases views-lef-case views-sdc-case views-spef-case views-pins-case \
        views-power-case views-manifest-case

# The models and the abstract are delivered only when the chip's tools read
# them as the flat block behaves. make views builds the current release's
# views (flow/eco1.mk), and views-1.0 those of release 1.0.
block-views: $(VIEWS)/MANIFEST.sha256
	$(MAKE) --no-print-directory check-views-timing check-abstract-route
	ls -l $(VIEWS)

views-1.0: block-views

# A later release lists which views changed since the one before
VIEWS_CHANGES  ?=
VIEWS_PREVIOUS ?=

$(VIEWS)/MANIFEST.sha256: $(addprefix $(VIEWS)/,$(VIEWS_FILES)) scripts/views_manifest.py
	$(PYTHON) scripts/views_manifest.py $(VIEWS) --expect $(VIEWS_FILES) $(VIEWS_CHANGES) --out $@ \
	  $(if $(VIEWS_CHANGES),--previous $(VIEWS_PREVIOUS) --changes $(VIEWS_CHANGES)) 2>&1 | tee $(VIEWS_LOGS)/views_manifest.log

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

# The final stage writes its DEF and netlist beside the database
$(VIEWS_DEF) $(VIEWS_NETLIST): $(VIEWS_DB) ;

$(VIEWS)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(VIEWS_NETLIST)
	@mkdir -p $(VIEWS)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract is written to the work folder and copied in only when every
# pin, supply taps included, lies on the die edge with a free approach.
$(VIEWS)/$(DESIGN).lef: $(VIEWS_DB) flow/views_lef.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK) $(VIEWS_LOGS)
	VIEWS_LEF=$(VIEWS_WORK)/$(DESIGN).lef VIEWS_LEF_WORK=$(VIEWS_WORK)/lef \
	  $(OPENROAD) flow/views_lef.tcl 2>&1 | tee $(VIEWS_LOGS)/views_lef.log
	cp $(VIEWS_WORK)/$(DESIGN).lef $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One extraction at the rules' nominal RC, scaled to the maximum RC of the
# slow corner and the minimum of the fast one. Each file must hold the wire
# capacitance that the sign-off run timed at its corner.
$(VIEWS)/$(DESIGN)_typ.spef $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef &: $(VIEWS_DB) flow/views_spef.tcl \
    scripts/views_parasitics.py
	@mkdir -p $(VIEWS) $(VIEWS_WORK) $(VIEWS_LOGS)
	VIEWS_SPEF_typ=$(VIEWS_WORK)/$(DESIGN)_typ.spef VIEWS_SPEF_slow=$(VIEWS_WORK)/$(DESIGN)_slow.spef \
	  VIEWS_SPEF_fast=$(VIEWS_WORK)/$(DESIGN)_fast.spef $(OPENROAD) flow/views_spef.tcl 2>&1 | tee $(VIEWS_LOGS)/views_spef.log
	$(PYTHON) scripts/views_parasitics.py --signoff $(VIEWS_SIGNOFF) \
	  $(foreach corner,typ slow fast,--spef $(corner) $(VIEWS_WORK)/$(DESIGN)_$(corner).spef) \
	  2>&1 | tee -a $(VIEWS_LOGS)/views_spef.log
	mv $(foreach corner,typ slow fast,$(VIEWS_WORK)/$(DESIGN)_$(corner).spef) $(VIEWS)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# write_timing_model's own model goes to the work folder with the late and
# early arrivals and the input constraints over the data and clock edges,
# measured in the same session. The delivered models take their tables
# from those.
VIEWS_INPUT_EDGES = 0 0.05 0.1 0.2 0.4
VIEWS_CLOCK_EDGES = 0 0.05 0.1 0.2 0.4

$(VIEWS_WORK)/$(DESIGN)_%_raw.lib $(VIEWS_WORK)/$(DESIGN)_%_arrivals.tsv $(VIEWS_WORK)/$(DESIGN)_%_constraints.tsv &: \
    $(VIEWS_DB) $(VIEWS)/$(DESIGN)_%.spef flow/sdc/views/model.sdc flow/views_liberty.tcl
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK)
	rm -f $(VIEWS_WORK)/$(DESIGN)_$*_arrivals.tsv $(VIEWS_WORK)/$(DESIGN)_$*_constraints.tsv
	VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SPEF=$(VIEWS)/$(DESIGN)_$*.spef \
	  VIEWS_MODEL_SDC=flow/sdc/views/model.sdc VIEWS_LIBERTY=$(VIEWS_WORK)/$(DESIGN)_$*_raw.lib \
	  VIEWS_ARRIVALS=$(VIEWS_WORK)/$(DESIGN)_$*_arrivals.tsv VIEWS_INPUT_EDGES="$(VIEWS_INPUT_EDGES)" \
	  VIEWS_CLOCK_EDGES="$(VIEWS_CLOCK_EDGES)" \
	  VIEWS_CONSTRAINTS=$(VIEWS_WORK)/$(DESIGN)_$*_constraints.tsv \
	  $(OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(VIEWS_LOGS)/views_$*.log
	test -s $(VIEWS_WORK)/$(DESIGN)_$*_arrivals.tsv
	test -s $(VIEWS_WORK)/$(DESIGN)_$*_constraints.tsv

# The chip's max analysis reads the late model and its min analysis the
# early one (read_liberty -max and -min)
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%_early.lib &: $(VIEWS_WORK)/$(DESIGN)_%_raw.lib \
    $(VIEWS_WORK)/$(DESIGN)_%_arrivals.tsv $(VIEWS_WORK)/$(DESIGN)_%_constraints.tsv scripts/views_model_tables.py
	$(PYTHON) scripts/views_model_tables.py $(VIEWS_WORK)/$(DESIGN)_$*_raw.lib \
	  --arrivals $(VIEWS_WORK)/$(DESIGN)_$*_arrivals.tsv --constraints $(VIEWS_WORK)/$(DESIGN)_$*_constraints.tsv \
	  --late $(VIEWS)/$(DESIGN)_$*.lib --early $(VIEWS)/$(DESIGN)_$*_early.lib 2>&1 | tee $(VIEWS_LOGS)/views_$*_tables.log

.SECONDARY: $(foreach corner,slow fast,$(foreach part,_raw.lib _arrivals.tsv _constraints.tsv, \
              $(VIEWS_WORK)/$(DESIGN)_$(corner)$(part)))

# The table writer must reject a hold measured 5 ps off the model's own
.PHONY: views-model-tables-case
views-model-tables-case:
	@mkdir -p $(VIEWS_WORK)
	if $(PYTHON) scripts/views_model_tables.py tests/cases/views_model_tables/raw.lib \
	    --arrivals tests/cases/views_model_tables/arrivals.tsv --constraints tests/cases/views_model_tables/constraints.tsv \
	    --late $(VIEWS_WORK)/tables_case.lib --early $(VIEWS_WORK)/tables_case_early.lib > $(VIEWS_WORK)/tables_case.log 2>&1; then \
	  cat $(VIEWS_WORK)/tables_case.log; echo "views_model_tables.py passed a hold 5 ps off the model"; exit 1; \
	fi
	grep 'FAIL: d_in hold_rising (rise) is 0.10000 ns in the model and 0.10500 ns measured at 0 ns edges' \
	  $(VIEWS_WORK)/tables_case.log

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode's file is read alone on the final netlist and must set exactly
# the constraints that the sign-off run timed at the slow corner
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS_SDC_DIR)/%.sdc $(VIEWS_NETLIST) flow/views_sdc.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK) $(VIEWS_LOGS)
	VIEWS_MODE=$* VIEWS_MODE_SDC=$< VIEWS_MODE_WRITTEN=$(VIEWS_WORK)/written_$*.sdc \
	  $(STA) flow/views_sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/views_sdc_$*.log
	cp $< $@

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# The order in the integration notes must be the one of this DEF
$(VIEWS)/$(DESIGN)_pins.tsv: $(VIEWS_DEF) flow/sdc/views/func.sdc scripts/pin_order.py $(VIEWS_DOC)
	@mkdir -p $(VIEWS) $(VIEWS_LOGS)
	$(PYTHON) scripts/pin_order.py --def $(VIEWS_DEF) --sdc flow/sdc/views/func.sdc --tsv $@ \
	  --doc $(VIEWS_DOC) $(if $(VIEWS_PIN_MARKER),--marker $(VIEWS_PIN_MARKER)) --check 2>&1 | tee $(VIEWS_LOGS)/views_pins.log

# ----------------------------------------------------------------------------
# IR drop and current density
# ----------------------------------------------------------------------------

# The sign-off run of this layout gives the drop and the power. Current
# density comes from the stand-in solve of check-em-grid on that power, and
# the same currents judged at half the limit list every segment over 50 %.
$(VIEWS)/$(DESIGN)_ir.rpt $(VIEWS)/$(DESIGN)_ir.png $(VIEWS)/$(DESIGN)_em.rpt &: $(VIEWS_DB) $(VIEWS_DEF) $(VIEWS_GDS) \
    scripts/views_power.py scripts/check_em_grid.py scripts/check_em.py
	@mkdir -p $(VIEWS) $(VIEWS_WORK) $(VIEWS_LOGS)
	@test -d $(VIEWS_SIGNOFF) || { echo "FAIL: no sign-off out folder $(VIEWS_SIGNOFF); name it with VIEWS_SIGNOFF="; exit 1; }
	$(MAKE) check-em-grid EM_DB=$(VIEWS_DB) EM_POWER=$(VIEWS_SIGNOFF)/power/instances.tsv CHECKS=$(VIEWS_WORK)
	$(OPENROAD_PYTHON) scripts/check_em.py $(VIEWS_DB) $(foreach net,$(VIEWS_NETS),$(VIEWS_WORK)/em_grid/$(net).current.csv) \
	  --lef $(TECH_LEF) --derate 0.5 > $(VIEWS_WORK)/em_half.log 2>&1 || true
	$(PYTHON) scripts/views_power.py --signoff $(VIEWS_SIGNOFF) --db $(VIEWS_DB) --gds $(VIEWS_GDS) \
	  --toml $(SIGNOFF_CFG) --def $(VIEWS_DEF) --em-work $(VIEWS_WORK)/em_grid --em-log $(VIEWS_WORK)/em_grid.log \
	  --em-half-log $(VIEWS_WORK)/em_half.log $(foreach net,$(VIEWS_NETS),--net $(net)) \
	  --ir-report $(VIEWS)/$(DESIGN)_ir.rpt --map $(VIEWS)/$(DESIGN)_ir.png --em-report $(VIEWS)/$(DESIGN)_em.rpt \
	  2>&1 | tee $(VIEWS_LOGS)/views_power.log

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

views-cases: views-lef-case views-sdc-case views-spef-case views-pins-case views-power-case views-manifest-case \
             views-model-tables-case check-views-timing-case check-abstract-route-case

# The abstract must reject supply taps behind the other rail's bus
views-lef-case:
	@mkdir -p $(VIEWS_WORK)/lef_case
	if VIEWS_LEF_DEF=tests/cases/views_tap_behind_bus.def VIEWS_LEF_LEFS="$(TECH_LEF)" \
	    VIEWS_LEF_WORK=$(VIEWS_WORK)/lef_case VIEWS_LEF=$(VIEWS_WORK)/lef_case/$(DESIGN).lef \
	    $(OPENROAD) flow/views_lef.tcl > $(VIEWS_WORK)/lef_case.log 2>&1; then \
	  cat $(VIEWS_WORK)/lef_case.log; echo "views_lef.tcl passed a tap behind the other rail's bus"; exit 1; \
	fi
	grep 'FAIL: VSS pin 70.00 15.00 90.00 25.00 on TopMetal2 is 15.00 um inside the south die edge' $(VIEWS_WORK)/lef_case.log
	grep 'FAIL: VSS pin 70.00 15.00 90.00 25.00 on TopMetal2: the approach from the south edge crosses VDD' \
	  $(VIEWS_WORK)/lef_case.log

# The constraints check must reject a misspelled port and a budget that
# sign-off did not time
views-sdc-case: $(VIEWS_NETLIST)
	@mkdir -p $(VIEWS_WORK)
	if VIEWS_MODE=func VIEWS_MODE_SDC=tests/cases/views_sdc_unmatched.sdc VIEWS_MODE_WRITTEN=$(VIEWS_WORK)/sdc_case.sdc \
	    $(STA) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_case.log 2>&1; then \
	  cat $(VIEWS_WORK)/sdc_case.log; echo "views_sdc.tcl passed constraints off the signed-off ones"; exit 1; \
	fi
	grep "FAIL: func: Warning .* port 'in_vlid' not found" $(VIEWS_WORK)/sdc_case.log
	grep 'FAIL: func: sign-off timed, tests/cases/views_sdc_unmatched.sdc lacks: set_output_delay 3.300000 .*fb_valid\[0\]' \
	  $(VIEWS_WORK)/sdc_case.log

# The parasitics check must reject a fast-corner SPEF scaled from the
# slow corner's capacitance instead of the extracted one
views-spef-case:
	@mkdir -p $(VIEWS_WORK)
	if $(PYTHON) scripts/views_parasitics.py --signoff tests/cases/views_power --spef fast tests/cases/views_power/fast.spef \
	    > $(VIEWS_WORK)/spef_case.log 2>&1; then \
	  cat $(VIEWS_WORK)/spef_case.log; echo "views_parasitics.py passed a SPEF off sign-off's capacitance"; exit 1; \
	fi
	grep 'FAIL: tests/cases/views_power/fast.spef holds 0.786 pF, sign-off timed 0.880 pF at the fast corner' \
	  $(VIEWS_WORK)/spef_case.log

# The pin order must reject a pin off the edge, a pin without a clock and a
# stale table in the document
views-pins-case:
	@mkdir -p $(VIEWS_WORK)
	if $(PYTHON) scripts/pin_order.py --def tests/cases/pin_order.def --sdc flow/sdc/views/func.sdc \
	    --doc tests/cases/pin_order_stale.rst --check > $(VIEWS_WORK)/pins_case.log 2>&1; then \
	  cat $(VIEWS_WORK)/pins_case.log; echo "pin_order.py passed a stale pin order"; exit 1; \
	fi
	grep 'FAIL: pin scan_in\[0\] at 96.49 5.00 96.79 6.00 is not on exactly one die edge' $(VIEWS_WORK)/pins_case.log
	grep 'FAIL: pin spare_in has no clock' $(VIEWS_WORK)/pins_case.log
	grep 'FAIL: the pin order in tests/cases/pin_order_stale.rst differs' $(VIEWS_WORK)/pins_case.log

# The reports must reject a sign-off run of another layout and a voltage
# file with a short line
views-power-case:
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_WORK)/power_case.log
	for layout in tests/cases/views_tap_behind_bus.def tests/cases/views_power/layout.txt; do \
	  if $(PYTHON) scripts/views_power.py --signoff tests/cases/views_power --db $$layout \
	      --gds tests/cases/views_power/layout.txt --toml $(SIGNOFF_CFG) --def none --em-work none --em-log none \
	      --em-half-log none --net VDD --net VSS --ir-report $(VIEWS_WORK)/ir_case.rpt --map $(VIEWS_WORK)/ir_case.png \
	      --em-report $(VIEWS_WORK)/em_case.rpt >> $(VIEWS_WORK)/power_case.log 2>&1; then \
	    cat $(VIEWS_WORK)/power_case.log; echo "views_power.py passed a bad input with $$layout"; exit 1; \
	  fi; \
	done
	grep 'FAIL: the sign-off run in tests/cases/views_power judged no file with the checksum of tests/cases/views_tap_behind_bus.def' \
	  $(VIEWS_WORK)/power_case.log
	grep 'FAIL: tests/cases/views_power/ir/VDD.voltage.csv line 3 cannot be read' $(VIEWS_WORK)/power_case.log

# The manifest must reject an empty view, a missing one and a stray file
views-manifest-case:
	@mkdir -p $(VIEWS_WORK)
	if $(PYTHON) scripts/views_manifest.py tests/cases/views_manifest --expect $(DESIGN).lef $(DESIGN).gds \
	    --out $(VIEWS_WORK)/manifest_case.sha256 > $(VIEWS_WORK)/manifest_case.log 2>&1; then \
	  cat $(VIEWS_WORK)/manifest_case.log; echo "views_manifest.py passed an empty view"; exit 1; \
	fi
	grep 'FAIL: $(DESIGN).lef is empty' $(VIEWS_WORK)/manifest_case.log
	grep 'FAIL: $(DESIGN).gds is missing' $(VIEWS_WORK)/manifest_case.log
	grep 'FAIL: stale.txt is not a view' $(VIEWS_WORK)/manifest_case.log

# ----------------------------------------------------------------------------
# Trial route on the abstract
# ----------------------------------------------------------------------------

ROUTE_TRIAL_LEF     ?= $(VIEWS)/$(DESIGN).lef
ROUTE_TRIAL_WORK    ?= $(BUILD)/route-trial
ROUTE_TRIAL_MARGIN  ?= 100.8
ROUTE_TRIAL_THREADS ?= 4
ROUTE_TRIAL_TIMEOUT ?= 3600
ROUTE_TRIAL_TABLES   = topmetal2 offgrid angle
KIT_DRC_RUNNER      ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: check-abstract-route check-abstract-route-case

# A chip-level top routes every signal pin of the abstract from the die edge
# and draws a TopMetal2 wire to every tap, and the kit's deck judges the
# wires. The abstract is taken as it lies and never remade here. Both steps
# run before the target fails, so that one log holds every finding.
check-abstract-route:
	@mkdir -p $(ROUTE_TRIAL_WORK)
	@rm -f $(ROUTE_TRIAL_WORK)/route_trial.def
	@test -s $(ROUTE_TRIAL_LEF) || { echo "FAIL: no abstract $(ROUTE_TRIAL_LEF), name one with ROUTE_TRIAL_LEF="; exit 1; }
	status=0; \
	ROUTE_TRIAL_LEF=$(ROUTE_TRIAL_LEF) ROUTE_TRIAL_WORK=$(ROUTE_TRIAL_WORK) timeout $(ROUTE_TRIAL_TIMEOUT) \
	  $(OPENROAD) flow/views_route_trial.tcl 2>&1 | tee $(ROUTE_TRIAL_WORK)/route.log || status=1; \
	$(PYTHON_EXE) scripts/route_trial_drc.py $(ROUTE_TRIAL_WORK)/route_trial.def --lef $(TECH_LEF) \
	  --lef $(ROUTE_TRIAL_LEF) --map $(KIT_LAYER_MAP) --deck $(KIT_DRC_RUNNER) --work $(ROUTE_TRIAL_WORK) \
	  --threads $(ROUTE_TRIAL_THREADS) $(foreach table,$(ROUTE_TRIAL_TABLES),--table $(table)) \
	  2>&1 | tee $(ROUTE_TRIAL_WORK)/drc.log || status=1; \
	exit $$status

# The toy abstract has a pin 5 um inside its outline under the Metal3
# obstruction, a Metal4 obstruction 1 um short of the north edge, a tap
# behind a TopMetal2 obstruction and a strap 1 um beside the other tap.
check-abstract-route-case:
	@mkdir -p $(ROUTE_TRIAL_WORK)/case
	@rm -f $(ROUTE_TRIAL_WORK)/case/route_trial.def
	if ROUTE_TRIAL_LEF=tests/cases/abstract_route/toy.lef ROUTE_TRIAL_WORK=$(ROUTE_TRIAL_WORK)/case \
	    timeout 300 $(OPENROAD) flow/views_route_trial.tcl > $(ROUTE_TRIAL_WORK)/case/route.log 2>&1; then \
	  cat $(ROUTE_TRIAL_WORK)/case/route.log; echo "views_route_trial.tcl passed a buried pin and a blocked tap"; exit 1; \
	fi
	grep 'FAIL: pin d_out 5.00 30.09 6.00 30.39 on Metal3 is 5.00 um inside the west edge of the block' \
	  $(ROUTE_TRIAL_WORK)/case/route.log
	grep 'ERROR DRT-0073\] No access point for u_block/d_out' $(ROUTE_TRIAL_WORK)/case/route.log
	grep "FAIL: Metal4: 60.00 um2 of the outline's edge band (6.21 um deep) is open outside the approaches" \
	  $(ROUTE_TRIAL_WORK)/case/route.log
	grep 'FAIL: VSS tap 36.00 11.00 48.00 21.00 on TopMetal2: the TopMetal2 wire from the south die edge touches the obstruction' \
	  $(ROUTE_TRIAL_WORK)/case/route.log
	if $(PYTHON_EXE) scripts/route_trial_drc.py $(ROUTE_TRIAL_WORK)/case/route_trial.def --lef $(TECH_LEF) \
	    --lef tests/cases/abstract_route/toy.lef --map $(KIT_LAYER_MAP) --deck $(KIT_DRC_RUNNER) \
	    --work $(ROUTE_TRIAL_WORK)/case --threads $(ROUTE_TRIAL_THREADS) $(foreach table,$(ROUTE_TRIAL_TABLES),--table $(table)) \
	    > $(ROUTE_TRIAL_WORK)/case/drc.log 2>&1; then \
	  cat $(ROUTE_TRIAL_WORK)/case/drc.log; echo "route_trial_drc.py passed a strap 1 um beside a tap"; exit 1; \
	fi
	grep 'FAIL: rule TM2.b: 2 markers' $(ROUTE_TRIAL_WORK)/case/drc.log

# ----------------------------------------------------------------------------
# Timing models against flat timing
# ----------------------------------------------------------------------------

VIEWS_TIMING_WORK     ?= $(BUILD)/views-timing
VIEWS_TIMING_SDC       = flow/sdc/views/compare.sdc
VIEWS_TIMING_CORNERS   = slow fast
VIEWS_TIMING_CASE      = tests/cases/views_timing

# A model holds each input's setup and hold exactly at its table's edges
# and recomputes only the output driver at the chip's load, from its table
# instead of the extracted net. Between two edges of a table, and in that
# driver stage, run views-1 moved by less than 7 ps.
VIEWS_TIMING_TOLERANCE = 10

.PHONY: check-views-timing check-views-timing-corner check-views-timing-case

# Both corners run even when the first fails
check-views-timing:
	status=0; \
	for corner in $(VIEWS_TIMING_CORNERS); do \
	  $(MAKE) --no-print-directory check-views-timing-corner VIEWS_TIMING_CORNER=$$corner || status=1; \
	done; \
	exit $$status

# The views are read where they lie and never remade from here. Each pair
# of edges, at the data inputs and at the clocks, is a run of its own:
# 0 ns is write_timing_model's own point, and 0.3 ns lies between two
# points of the models' tables.
VIEWS_TIMING_EDGES = 0:0 0.1:0 0.3:0.15 0:0.3

check-views-timing-corner:
	@test -n "$(VIEWS_LIBS_$(VIEWS_TIMING_CORNER))" || { echo "FAIL: no libraries for corner '$(VIEWS_TIMING_CORNER)'"; exit 1; }
	@for view in $(DESIGN).v $(DESIGN)_$(VIEWS_TIMING_CORNER).spef $(DESIGN)_$(VIEWS_TIMING_CORNER).lib \
	    $(DESIGN)_$(VIEWS_TIMING_CORNER)_early.lib; do \
	  test -s $(VIEWS)/$$view || { echo "FAIL: $(VIEWS)/$$view is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_TIMING_WORK)
	status=0; \
	for edges in $(VIEWS_TIMING_EDGES); do \
	  edge=$${edges%:*}; clock_edge=$${edges#*:}; \
	  run=$(VIEWS_TIMING_WORK)/$(VIEWS_TIMING_CORNER)_$${edge}_$$clock_edge; \
	  for side in flat model; do \
	    VIEWS_CORNER=$(VIEWS_TIMING_CORNER) VIEWS_TIMING_SIDE=$$side VIEWS_LIBS="$(VIEWS_LIBS_$(VIEWS_TIMING_CORNER))" \
	      VIEWS_TIMING_NETLIST=$(VIEWS)/$(DESIGN).v VIEWS_TIMING_SPEF=$(VIEWS)/$(DESIGN)_$(VIEWS_TIMING_CORNER).spef \
	      VIEWS_TIMING_MODEL=$(VIEWS)/$(DESIGN)_$(VIEWS_TIMING_CORNER).lib \
	      VIEWS_TIMING_MODEL_EARLY=$(VIEWS)/$(DESIGN)_$(VIEWS_TIMING_CORNER)_early.lib VIEWS_TIMING_SDC=$(VIEWS_TIMING_SDC) \
	      VIEWS_TIMING_EDGE=$$edge VIEWS_TIMING_CLOCK_EDGE=$$clock_edge VIEWS_TIMING_TABLE=$${run}_$$side.tsv \
	      $(STA) scripts/views_timing.tcl 2>&1 | tee $${run}_$$side.log || status=1; \
	  done; \
	  $(PYTHON) scripts/check_views_timing.py --corner $(VIEWS_TIMING_CORNER) --edge "$$edge, clock $$clock_edge" \
	    --tolerance $(VIEWS_TIMING_TOLERANCE) --flat $${run}_flat.tsv --model $${run}_model.tsv \
	    --report $$run.rpt 2>&1 | tee $$run.log || status=1; \
	done; \
	exit $$status

# The comparison must reject a setup 30 ps off and a port that the flat
# block times but the model has no arc for
check-views-timing-case:
	@mkdir -p $(VIEWS_TIMING_WORK)
	if $(PYTHON) scripts/check_views_timing.py --corner slow --tolerance $(VIEWS_TIMING_TOLERANCE) \
	    --flat $(VIEWS_TIMING_CASE)/flat.tsv --model $(VIEWS_TIMING_CASE)/model.tsv \
	    > $(VIEWS_TIMING_WORK)/timing_case.log 2>&1; then \
	  cat $(VIEWS_TIMING_WORK)/timing_case.log; echo "check_views_timing.py passed a model off the flat timing"; exit 1; \
	fi
	grep 'FAIL: port fb_data\[21\] has no arc in the model, the flat block has 2 paths (max clk, min clk)' \
	  $(VIEWS_TIMING_WORK)/timing_case.log
	grep 'FAIL: slow, 5 ports, 8 comparisons, 2 beyond 10 ps, 1 more finding, worst -30.00 ps at in_valid setup slack' \
	  $(VIEWS_TIMING_WORK)/timing_case.log
