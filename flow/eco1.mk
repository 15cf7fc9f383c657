# ============================================================================
# eco1.mk  Release 1.1: extrinsic weight as a functional ECO
# ============================================================================

# Release 1.0 stays as built. The patches in eco/ make a copy of its RTL,
# model and testbench, which is synthesized with the same settings, and the
# ECO stages work on a copy of release 1.0's final database.
ECO_NAME     = $(DESIGN)_eco1
ECO_BUILD    = build/$(ECO_NAME)
ECO_SRC      = $(ECO_BUILD)/src
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_CFG      = signoff/$(ECO_NAME).toml
ECO_OUT      = build/signoff/$(ECO_NAME)
ECO_CHECKS   = build/checks-eco1
ECO_START    = $(BUILD)/10_final.odb

.PHONY: eco1-src eco1-synth eco1-dry-run eco1-final eco1-gds

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

ECO_SOURCES = $(sort $(shell find rtl tb model -type f)) design.json

$(ECO_BUILD)/stamps/src: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py,)

$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO_SRC) < $$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)

eco1-src: $(ECO_SRC)/design.json

# Release 1.0's synthesis settings on the patched RTL
eco1-synth: $(ECO_SRC)/design.json
	$(MAKE) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_SRC)/design.json $(ECO_BUILD)/1_synth_named.v

# ----------------------------------------------------------------------------
# Cones and the dry run
# ----------------------------------------------------------------------------

ECO_LIBERTY = $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)

# Release 1.0's named netlist and its final netlist, written with the final
# database, are built first on a clean checkout
$(ECO_BUILD)/stamps/cones: eco1-synth $(BUILD)/1_synth_named.v $(ECO_START) FORCE
	$(call stamp,$(ECO_BUILD)/1_synth_named.v $(ECO_BUILD)/register_names.txt $(BUILD)/1_synth_named.v \
	  $(BUILD)/10_final.v eco/registers.txt scripts/eco_cones.py,ECO_LIBERTY)

$(ECO_BUILD)/cones.tsv: $(ECO_BUILD)/stamps/cones
	$(PYTHON) scripts/eco_cones.py $(ECO_BUILD)/1_synth_named.v $(BUILD)/1_synth_named.v \
	  --registers eco/registers.txt --names $(ECO_BUILD)/register_names.txt --final $(BUILD)/10_final.v \
	  $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) --out $@

ECO_STAGE_ENV = BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_CONES=$(ECO_BUILD)/cones.tsv

$(ECO_BUILD)/stamps/dry_run: $(ECO_BUILD)/cones.tsv $(ECO_START) FORCE
	$(call stamp,$(ECO_BUILD)/cones.tsv $(ECO_START) flow/eco1_patch.tcl flow/load.tcl,$(KIT_SETTINGS))

# The cells that the patch removes, which the frozen table of the ECO's
# sign-off configuration lists
$(ECO_BUILD)/removed.txt: $(ECO_BUILD)/stamps/dry_run
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_STAGE_ENV) ECO_DRY_RUN=1 ECO_REMOVED=$@ $(OPENROAD) flow/eco1_patch.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/11_dry_run.log
	@test -s $@

eco1-dry-run: $(ECO_BUILD)/removed.txt
	$(PYTHON) scripts/eco_frozen.py signoff/$(ECO_NAME)-base.toml $<

# ----------------------------------------------------------------------------
# Patch, repair and finish
# ----------------------------------------------------------------------------

$(ECO_BUILD)/stamps/11_patch: $(ECO_BUILD)/removed.txt FORCE
	$(call stamp,$(ECO_BUILD)/removed.txt $(ECO_BUILD)/cones.tsv $(ECO_START) flow/eco1_patch.tcl flow/load.tcl,$(ROUTE_SETTINGS))

$(ECO_BUILD)/11_patch.odb: $(ECO_BUILD)/stamps/11_patch
	@rm -f $@
	$(ECO_STAGE_ENV) ECO_REMOVED=$(ECO_BUILD)/reports/removed_patch.txt ECO_NETS=$(ECO_BUILD)/reports/nets_patch.txt \
	  ECO_NEW_CELLS=$(ECO_BUILD)/reports/new_cells.txt \
	  ECO_OUTPUT=$@ $(OPENROAD) flow/eco1_patch.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_patch.log
	cmp $(ECO_BUILD)/removed.txt $(ECO_BUILD)/reports/removed_patch.txt
	@test -s $@

# Two rounds, each on the parasitics extracted from the stage before
$(ECO_BUILD)/stamps/11_repair: $(ECO_BUILD)/11_patch.odb FORCE
	$(call stamp,$< flow/eco1_repair.tcl flow/extract.tcl $(STAGE_COMMON),$(ECO_SETTINGS))
$(ECO_BUILD)/stamps/11_repair2: $(ECO_BUILD)/11_repair.odb FORCE
	$(call stamp,$< flow/eco1_repair.tcl flow/extract.tcl $(STAGE_COMMON),$(ECO_SETTINGS))

$(ECO_BUILD)/11_repair.odb: $(ECO_BUILD)/stamps/11_repair
	@rm -f $@
	cp $(ECO_BUILD)/reports/new_cells.txt $(ECO_BUILD)/reports/new_cells_repair.txt
	EXTRACT_DB=$(ECO_BUILD)/11_patch.odb EXTRACT_SPEF=$(ECO_BUILD)/11_patch.spef \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_extract.log
	BUILD=$(ECO_BUILD) ECO_ROUND=1 ECO_INPUT=$(ECO_BUILD)/11_patch.odb ECO_SPEF=$(ECO_BUILD)/11_patch \
	  ECO_NEW_CELLS=$(ECO_BUILD)/reports/new_cells_repair.txt ECO_NETS=$(ECO_BUILD)/reports/nets_repair1.txt \
	  ECO_OUTPUT=$@ $(OPENROAD) flow/eco1_repair.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_repair.log
	@test -s $@

$(ECO_BUILD)/11_repair2.odb: $(ECO_BUILD)/stamps/11_repair2
	@rm -f $@
	cp $(ECO_BUILD)/reports/new_cells_repair.txt $(ECO_BUILD)/reports/new_cells_repair2.txt
	EXTRACT_DB=$(ECO_BUILD)/11_repair.odb EXTRACT_SPEF=$(ECO_BUILD)/11_repair.spef \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_extract2.log
	BUILD=$(ECO_BUILD) ECO_ROUND=2 ECO_INPUT=$(ECO_BUILD)/11_repair.odb ECO_SPEF=$(ECO_BUILD)/11_repair \
	  ECO_NEW_CELLS=$(ECO_BUILD)/reports/new_cells_repair2.txt ECO_NETS=$(ECO_BUILD)/reports/nets_repair2.txt \
	  ECO_OUTPUT=$@ $(OPENROAD) flow/eco1_repair.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_repair2.log
	@test -s $@

# The last setup misses, on the extracted wires of the second round, and the
# orientation that the second round's size revert left on two start cells
$(ECO_BUILD)/stamps/11_fix: $(ECO_BUILD)/11_repair2.odb FORCE
	$(call stamp,$< flow/eco1_fix.tcl flow/extract.tcl $(STAGE_COMMON),$(ECO_SETTINGS))

$(ECO_BUILD)/11_fix.odb: $(ECO_BUILD)/stamps/11_fix
	@rm -f $@
	EXTRACT_DB=$(ECO_BUILD)/11_repair2.odb EXTRACT_SPEF=$(ECO_BUILD)/11_repair2.spef \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_extract3.log
	BUILD=$(ECO_BUILD) ECO_INPUT=$(ECO_BUILD)/11_repair2.odb ECO_SPEF=$(ECO_BUILD)/11_repair2 \
	  ECO_NEW_CELLS=$(ECO_BUILD)/reports/new_cells_repair2.txt ECO_NETS=$(ECO_BUILD)/reports/nets_fix.txt \
	  ECO_OUTPUT=$@ $(OPENROAD) flow/eco1_fix.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_fix.log
	@test -s $@

# The clock trunk keeps its rule's width. Where the routing rounds left a
# segment of the clk port net or the trunk narrower than the rule (sign-off
# run 10: one Metal2 segment of the port net at 0.20 um), both nets are
# routed again on their own as in release 1.0's trunk stage; where the check
# passes, the fix stage's database goes on unchanged.
$(ECO_BUILD)/stamps/11_trunk: $(ECO_BUILD)/11_fix.odb FORCE
	$(call stamp,$< flow/eco1_trunk.tcl scripts/check_trunk.py $(STAGE_COMMON),$(ROUTE_SETTINGS))

$(ECO_BUILD)/11_trunk.odb: $(ECO_BUILD)/stamps/11_trunk
	@rm -f $@
	if $(OPENROAD_PYTHON) scripts/check_trunk.py $(ECO_BUILD)/11_fix.odb > $(ECO_BUILD)/logs/11_trunk_before.log 2>&1; then \
	  cat $(ECO_BUILD)/logs/11_trunk_before.log; : > $(ECO_BUILD)/reports/nets_trunk.txt; cp $(ECO_BUILD)/11_fix.odb $@; \
	else \
	  cat $(ECO_BUILD)/logs/11_trunk_before.log; \
	  grep -q '^FAIL: clock trunk' $(ECO_BUILD)/logs/11_trunk_before.log || exit 1; \
	  BUILD=$(ECO_BUILD) TRUNK_INPUT=$(ECO_BUILD)/11_fix.odb TRUNK_OUTPUT=$@ ECO_NETS=$(ECO_BUILD)/reports/nets_trunk.txt \
	    $(OPENROAD) flow/eco1_trunk.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_trunk.log; \
	fi
	@test -s $@

# The patch's registers carry their final names, so none is renamed
$(ECO_BUILD)/stamps/12_final: $(ECO_BUILD)/11_trunk.odb FORCE
	$(call stamp,$< flow/finish.tcl $(STAGE_COMMON),$(ROUTE_SETTINGS))
$(ECO_BUILD)/stamps/12_gds: $(ECO_BUILD)/12_final.odb FORCE
	$(call stamp,$(ECO_BUILD)/12_final.def scripts/stream_gds.py,$(GDS_SETTINGS))

$(ECO_BUILD)/12_final.odb: $(ECO_BUILD)/stamps/12_final
	BUILD=$(ECO_BUILD) FINISH_INPUT=$(ECO_BUILD)/11_trunk.odb FINISH_OUTPUT=$@ REGISTER_NAMES=/dev/null \
	  $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/12_final.log

$(ECO_BUILD)/12_final.gds: $(ECO_BUILD)/stamps/12_gds
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_path=$(ECO_BUILD)/12_final.def -rd out=$@ -rd top=$(DESIGN) \
	  -rd tech_path=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	  -rd gds="$(CELL_GDS) $(MACRO_GDS)" 2>&1 | tee $(ECO_BUILD)/logs/12_gds.log

eco1-final: $(ECO_BUILD)/12_final.odb
eco1-gds: $(ECO_BUILD)/12_final.gds

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------

# As for release 1.0: the whole sign-off on the ECO's database, its figures
# recorded, then the project's own checks on the same database and run, and
# the kit's extra DRC rules on its GDS in the background from the start.
# The check variables name every input and output folder, since the
# Makefile exports its variables and a sub-make keeps a parent's value of a
# conditional default: until ANTENNA_DEF and ANTENNA_DIR were named, the
# stricter antenna check of release 1.1 took its gates' names from release
# 1.0's DEF and wrote into release 1.0's check folder.
ECO_EXTRA_DRC_CFG = signoff/$(ECO_NAME)-extra-rules.toml
ECO_EXTRA_DRC_OUT = build/signoff-extra/$(ECO_NAME)
ECO_CHECK_VARS    = CHECKS=$(ECO_CHECKS) SIGNOFF_CFG=$(ECO_CFG) SIGNOFF_OUT=$(ECO_OUT) \
                    XPROP_DESIGN=$(ECO_SRC)/design.json SCAN_NETLIST=$(ECO_BUILD)/12_final.v \
                    EM_DB=$(ECO_BUILD)/12_final.odb TRUNK_DB=$(ECO_BUILD)/12_final.odb \
                    BIST_NETLIST=$(ECO_BUILD)/12_final.v ANTENNA_GDS=$(ECO_BUILD)/12_final.gds \
                    ANTENNA_DEF=$(ECO_BUILD)/12_final.def ANTENNA_DIR=$(ECO_CHECKS)/antenna_strict \
                    DENSITY_GDS=$(ECO_BUILD)/12_final.gds EM_IR_DIR=$(ECO_OUT)/ir \
                    EM_POWER=$(ECO_OUT)/power/instances.tsv LATENCY_LOGS=$(ECO_OUT)/bench \
                    BIST_FAULT_GATESIM=$(ECO_OUT)/gatesim/final

.PHONY: eco1-signoff eco1-checks eco1-check-floorplan

eco1-signoff: $(ECO_BUILD)/12_final.gds
	@mkdir -p $(ECO_CHECKS)
	rc=0; \
	$(EXTRA_DRC_LOCK) signoff run $(ECO_EXTRA_DRC_CFG) --only drc -j $(EXTRA_DRC_JOBS) --out $(ECO_EXTRA_DRC_OUT) > $(ECO_CHECKS)/extra_drc.log 2>&1 & drc=$$!; \
	$(SIGNOFF_LOCK) signoff run $(ECO_CFG) --record -j $(SIGNOFF_JOBS) --out $(ECO_OUT) 2>&1 | tee $(ECO_CHECKS)/signoff.log || rc=1; \
	$(MAKE) -k eco1-checks || rc=1; \
	$(MAKE) -k path-tables PATHS_SIGNOFF=$(ECO_OUT) BUILD=$(ECO_BUILD) || rc=1; \
	$(MAKE) -k eco1-pictures || rc=1; \
	wait $$drc || rc=1; \
	tail -n 4 $(ECO_CHECKS)/extra_drc.log; \
	grep -q '^PASS  drc' $(ECO_CHECKS)/extra_drc.log || { echo "FAIL: extra DRC rules, see $(ECO_CHECKS)/extra_drc.log"; rc=1; }; \
	grep -q '^SIGNOFF PASS' $(ECO_CHECKS)/signoff.log || { echo "FAIL: sign-off of release 1.1 did not end SIGNOFF PASS"; rc=1; }; \
	exit $$rc

# The own checks of release 1.0, on the ECO's layout, netlist and sign-off
# run. Mutants 103 and 105 survive on the patched RTL too, and their proofs
# run on the patched copy.
eco1-checks: eco1-check-floorplan eco1-dry-run
	$(MAKE) -k -j $(SIGNOFF_CHECKS_JOBS) $(ECO_CHECK_VARS) check-xprop check-scan check-em check-em-grid check-trunk \
	  check-latency check-bist check-bist-fault check-antenna-strict metal-density \
	  check-mutant-103 check-mutant-105 MUTANT_DESIGN=$(ECO_SRC)/design.json MUTANT_ROOT=$(ECO_SRC) MUTANT_PROOFS=$(ECO_CHECKS)/mutants

eco1-check-floorplan: $(ECO_BUILD)/12_final.odb
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --def $(ECO_BUILD)/12_final.def \
	  --signoff $(ECO_CFG) --final 2>&1 | tee $(ECO_CHECKS)/floorplan.log

# ----------------------------------------------------------------------------
# Failing cases of the ECO's own scripts
# ----------------------------------------------------------------------------

.PHONY: eco1-cases eco1-cones-case eco1-frozen-case

eco1-cases: eco1-cones-case eco1-frozen-case

# A new register that the list of changed registers leaves out must stop it
eco1-cones-case:
	@mkdir -p $(CHECKS)
	if $(PYTHON) scripts/eco_cones.py tests/cases/eco_cones/patched.v tests/cases/eco_cones/start.v \
	    --registers tests/cases/eco_cones/registers.txt --names tests/cases/eco_cones/names.txt \
	    --final tests/cases/eco_cones/start.v \
	    --liberty $(CELL_SLOW_LIB) --out $(CHECKS)/eco_cones_case.tsv > $(CHECKS)/eco_cones_case.log 2>&1; then \
	  cat $(CHECKS)/eco_cones_case.log; echo "eco_cones.py passed an unlisted new register"; exit 1; \
	fi
	grep 'FAIL: new registers outside the list: second\$$_DFF_PN0_' $(CHECKS)/eco_cones_case.log

# A removed cell that the frozen table does not except must fail
eco1-frozen-case:
	@mkdir -p $(CHECKS)
	if $(PYTHON) scripts/eco_frozen.py signoff/$(ECO_NAME)-base.toml tests/cases/eco_frozen_removed.txt \
	    > $(CHECKS)/eco_frozen_case.log 2>&1; then \
	  cat $(CHECKS)/eco_frozen_case.log; echo "eco_frozen.py passed a removed cell outside the table"; exit 1; \
	fi
	grep 'FAIL: _000001_ is removed by the ECO but not excepted' $(CHECKS)/eco_frozen_case.log

# An abstract whose clk pin moved by 0.42 um must fail the pin comparison
.PHONY: eco1-lef-pins-case
eco1-cases: eco1-lef-pins-case
eco1-lef-pins-case:
	@mkdir -p $(CHECKS)
	if $(PYTHON) scripts/lef_pins_compare.py tests/cases/eco_lef_pins/reference.lef tests/cases/eco_lef_pins/moved_clk.lef \
	    > $(CHECKS)/eco_lef_pins_case.log 2>&1; then \
	  cat $(CHECKS)/eco_lef_pins_case.log; echo "lef_pins_compare.py passed a moved pin"; exit 1; \
	fi
	grep "FAIL: clk differs: 'RECT 0 917.13 1 917.43 ;' became 'RECT 0 917.55 1 917.85 ;'" $(CHECKS)/eco_lef_pins_case.log

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

# The same views as release 1.0's, from the ECO's database and its sign-off
# run. The abstract must keep release 1.0's pins, and the list of
# changes tells chip integration which views to take again. Every path that
# the views' rules give with a conditional default is named here, since the
# Makefile exports its variables and a sub-make would otherwise keep release
# 1.0's value (the trial route read release 1.0's abstract that way until
# ROUTE_TRIAL_LEF was named).
ECO_VIEW_VARS = VIEWS=$(ECO_BUILD)/views VIEWS_WORK=$(ECO_BUILD)/views-work VIEWS_LOGS=$(ECO_BUILD)/logs \
                VIEWS_DB=$(ECO_BUILD)/12_final.odb VIEWS_DEF=$(ECO_BUILD)/12_final.def \
                VIEWS_NETLIST=$(ECO_BUILD)/12_final.v VIEWS_GDS=$(ECO_BUILD)/12_final.gds \
                VIEWS_SIGNOFF=$(ECO_OUT) SIGNOFF_CFG=$(ECO_CFG) ROUTE_TRIAL_WORK=$(ECO_BUILD)/route-trial \
                ROUTE_TRIAL_LEF=$(ECO_BUILD)/views/$(DESIGN).lef \
                VIEWS_TIMING_WORK=$(ECO_BUILD)/views-timing VIEWS_CHANGES=CHANGES.txt \
                VIEWS_PREVIOUS=$(BUILD)/views/MANIFEST.sha256 VIEWS_SDC_DIR=$(ECO_VIEWS_SDC)

# Port budgets count from the clock at the register that sign-off takes as
# nearest the mean arrival of all registers at the slow corner. In the
# ECO's layout that register is another one than in release 1.0's (sign-off
# run 11 of release 1.1), so the ECO's mode constraints are release 1.0's
# with the ECO's register; views_sdc.tcl still compares each with what
# sign-off timed.
ECO_VIEWS_SDC       = $(ECO_BUILD)/sdc-views
ECO_CORE_REFERENCE  = g_decoder[0].u_dec_core.u_app.backward_relative[43]
RELEASE_CORE_REFERENCE = g_decoder[0].u_dec_core.u_app.group[46]

$(ECO_VIEWS_SDC)/%.sdc: flow/sdc/views/%.sdc flow/eco1.mk
	@mkdir -p $(ECO_VIEWS_SDC)
	grep -qF '{$(RELEASE_CORE_REFERENCE)$$_DFF_P_/CLK}' $< || { echo "FAIL: $< names no $(RELEASE_CORE_REFERENCE)"; exit 1; }
	$(PYTHON) -c 'import sys; text = open(sys.argv[1]).read(); \
	  text = text.replace("{" + sys.argv[2], "{" + sys.argv[3]).replace("final layout of run release-1.0", "final layout of release 1.1"); \
	  open(sys.argv[4], "w").write(text)' $< '$(RELEASE_CORE_REFERENCE)$$_DFF_P_/CLK}' '$(ECO_CORE_REFERENCE)$$_DFF_P_/CLK}' $@

.PHONY: views
views: $(ECO_BUILD)/12_final.gds $(BUILD)/views/MANIFEST.sha256
	$(MAKE) $(ECO_VIEW_VARS) block-views
	$(PYTHON) scripts/lef_pins_compare.py $(BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef \
	  2>&1 | tee $(ECO_BUILD)/logs/views_pins.log

# The row checker's bench on the ECO's final netlist, built as sign-off's
# gate-level check builds the main bench, from four starts
.PHONY: eco1-check-rows
eco1-checks: eco1-check-rows
eco1-check-rows:
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON) scripts/bist_fault_netlist.py $(ECO_OUT)/gatesim/final --out $(ECO_CHECKS)/store_rows \
	  --file tdec_tb_store.sv --test workload --test config --test slow_equalizer --test weight 2>&1 \
	  | tee $(ECO_CHECKS)/store_rows.log

# Slow-corner paths into the changed and new registers of the synthesized
# patch, ideal clocks and no wires, before any ECO work
.PHONY: eco1-synth-timing
eco1-synth-timing: $(ECO_BUILD)/cones.tsv
	@mkdir -p $(ECO_BUILD)/reports
	ECO_NETLIST=$(ECO_BUILD)/1_synth_named.v ECO_SDC=flow/sdc/func.sdc ECO_CONES=$< \
	  $(STA) scripts/eco_synth_timing.tcl 2>&1 | tee $(ECO_BUILD)/reports/synth_timing.rpt

# Pictures of the layout and of the ECO's cells among the macros
.PHONY: eco1-pictures
eco1-pictures: $(ECO_BUILD)/12_final.odb
	PICTURE_DB=$< PICTURE_CELLS=all PICTURE_OUT=$(ECO_BUILD)/reports/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/eco1_picture.tcl 2>&1 | tee $(ECO_BUILD)/logs/picture.log
	PICTURE_DB=$< PICTURE_CELLS=$(ECO_BUILD)/reports/new_cells_repair2.txt PICTURE_OUT=$(ECO_BUILD)/reports/eco_cells.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/eco1_picture.tcl 2>&1 | tee -a $(ECO_BUILD)/logs/picture.log
