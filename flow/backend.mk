# ============================================================================
# backend.mk  Clock tree, routing and finishing stages
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CLOCK_ROOT_CELL        = sg13g2_buf_16
CLOCK_ROOT_INSET       = 20
CLOCK_TREE_ROOT_CELL   = sg13g2_buf_16
CLOCK_TREE_CELLS       = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
CLOCK_CLUSTER_SIZE     = 8
CLOCK_CLUSTER_DIAMETER = 60
CLOCK_BUFFER_DISTANCE  = 200
MACRO_CLOCK_LEAD       = 0.75
MACRO_CLOCK_REACH      = 600
HOLD_MARGIN            = 0.05

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES              = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
ANTENNA_CELL           = sg13g2_antennanp
KLAYOUT                = klayout
KLAYOUT_TECH           = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
CELL_GDS               = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS              = $(foreach m,$(MACRO_CELLS),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)




CTS_SETTINGS   = $(KIT_SETTINGS) CELL_FAST_LIB MACRO_FAST_LIBS DONT_USE_CELLS \
                 CLOCK_ROOT_CELL CLOCK_ROOT_INSET CLOCK_TREE_ROOT_CELL CLOCK_TREE_CELLS \
                 CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_BUFFER_DISTANCE \
                 MACRO_CLOCK_LEAD MACRO_CLOCK_REACH HOLD_MARGIN
ROUTE_SETTINGS = $(KIT_SETTINGS) CELL_FAST_LIB MACRO_FAST_LIBS DONT_USE_CELLS HOLD_MARGIN HALO_PIN_EDGE \
                 MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS ANTENNA_CELL
ECO_SETTINGS   = $(ROUTE_SETTINGS) RCX_RULES
GDS_SETTINGS   = KLAYOUT_TECH TECH_LEF CELL_LEF MACRO_LEFS CELL_GDS MACRO_GDS

$(BUILD)/stamps/7_cts: $(BUILD)/6_dplace.odb FORCE
	$(call stamp,$< flow/cts.tcl $(STAGE_COMMON),$(CTS_SETTINGS))
$(BUILD)/stamps/8_groute: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl $(STAGE_COMMON),$(ROUTE_SETTINGS))
$(BUILD)/stamps/9_route: $(BUILD)/8_groute.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(STAGE_COMMON),$(ROUTE_SETTINGS))
$(BUILD)/stamps/9_eco: $(BUILD)/9_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/extract.tcl $(STAGE_COMMON),$(ECO_SETTINGS))
$(BUILD)/stamps/9_eco2: $(BUILD)/9_eco.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/extract.tcl $(STAGE_COMMON),$(ECO_SETTINGS))
$(BUILD)/stamps/9_trunk: $(BUILD)/9_eco2.odb FORCE
	$(call stamp,$< flow/reroute_trunk.tcl $(STAGE_COMMON),$(ROUTE_SETTINGS))
$(BUILD)/stamps/9_fix: $(BUILD)/9_trunk.odb FORCE
	$(call stamp,$< flow/eco_fix.tcl flow/extract.tcl $(STAGE_COMMON),$(ECO_SETTINGS))
FINISH_FROM ?= 9_fix
$(BUILD)/stamps/10_final: $(BUILD)/$(FINISH_FROM).odb $(BUILD)/register_names.txt FORCE
	$(call stamp,$< $(BUILD)/register_names.txt flow/finish.tcl $(STAGE_COMMON),$(ROUTE_SETTINGS))
$(BUILD)/stamps/gds: $(BUILD)/10_final.odb FORCE
	$(call stamp,$(BUILD)/10_final.def scripts/stream_gds.py,$(GDS_SETTINGS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

cts:    $(BUILD)/7_cts.odb
groute: $(BUILD)/8_groute.odb
route:  $(BUILD)/9_route.odb
eco:    $(BUILD)/9_eco2.odb
final:  $(BUILD)/10_final.odb
gds:    $(BUILD)/10_final.gds

$(BUILD)/7_cts.odb: $(BUILD)/stamps/7_cts
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/7_cts.log

$(BUILD)/8_groute.odb: $(BUILD)/stamps/8_groute
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/8_groute.log

$(BUILD)/9_route.odb: $(BUILD)/stamps/9_route
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/9_route.log

# Two rounds, each on the parasitics extracted from the one before. The
# first round's new nets are repaired without parasitics of their own.
$(BUILD)/9_eco.odb: $(BUILD)/stamps/9_eco
	@rm -f $@
	EXTRACT_DB=$(BUILD)/9_route.odb EXTRACT_SPEF=$(BUILD)/9_route.spef \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/9_extract.log
	ECO_ROUND=1 ECO_INPUT=$(BUILD)/9_route.odb ECO_SPEF=$(BUILD)/9_route ECO_OUTPUT=$@ \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/9_eco.log
	@test -s $@

$(BUILD)/9_eco2.odb: $(BUILD)/stamps/9_eco2
	@rm -f $@
	EXTRACT_DB=$(BUILD)/9_eco.odb EXTRACT_SPEF=$(BUILD)/9_eco.spef \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/9_extract2.log
	ECO_ROUND=2 ECO_INPUT=$(BUILD)/9_eco.odb ECO_SPEF=$(BUILD)/9_eco ECO_OUTPUT=$@ \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/9_eco2.log
	@test -s $@

$(BUILD)/9_trunk.odb: $(BUILD)/stamps/9_trunk
	$(OPENROAD) flow/reroute_trunk.tcl 2>&1 | tee $(BUILD)/logs/9_trunk.log

# Drivers still over a slew or capacitance limit on the extracted wires go
# up in size, or get a buffer where they have no larger size
$(BUILD)/9_fix.odb: $(BUILD)/stamps/9_fix
	@rm -f $@
	EXTRACT_DB=$(BUILD)/9_trunk.odb EXTRACT_SPEF=$(BUILD)/9_trunk.spef \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/9_extract3.log
	FIX_INPUT=$(BUILD)/9_trunk.odb FIX_SPEF=$(BUILD)/9_trunk FIX_OUTPUT=$@ \
	  $(OPENROAD) flow/eco_fix.tcl 2>&1 | tee $(BUILD)/logs/9_fix.log
	@test -s $@

$(BUILD)/10_final.odb: $(BUILD)/stamps/10_final
	FINISH_INPUT=$(BUILD)/$(FINISH_FROM).odb FINISH_OUTPUT=$@ REGISTER_NAMES=$(BUILD)/register_names.txt \
	  $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/10_final.log

# The synthesized netlist with the final register names, which sign-off
# compares the final netlist with
$(BUILD)/register_names.txt $(BUILD)/1_synth_named.v &: $(BUILD)/1_synth.v $(BUILD)/registers.json \
                                                         scripts/register_names.py
	$(PYTHON) scripts/register_names.py $< $(BUILD)/registers.json --map $(BUILD)/register_names.txt \
	  --netlist-out $(BUILD)/1_synth_named.v

$(BUILD)/10_final.gds: $(BUILD)/stamps/gds
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_path=$(BUILD)/10_final.def -rd out=$@ -rd top=$(DESIGN) \
	  -rd tech_path=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	  -rd gds="$(CELL_GDS) $(MACRO_GDS)" 2>&1 | tee $(BUILD)/logs/gds.log

# The layout picture renders without a display
layout-picture: $(BUILD)/10_final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_final.tcl 2>&1 | tee $(BUILD)/logs/report_final.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off on the final database, with its figures recorded in
# runs/signoff.csv, then the project's own checks, some of which read the
# sign-off run's current files, bench logs and gate-level build, and the
# path tables and layout picture of the run record. The kit's extra DRC
# rules run on the final GDS in the background from the start. Every check
# runs even when one fails, and the target fails if any of them did. The
# ECO stages of release 1.1 (flow/eco1.mk) start on the final database at
# the same time, at their pinned thread count, so release 1.0's sign-off
# runs fewer checks side by side meanwhile; release 1.1's own sign-off
# follows when both are done.
SIGNOFF_JOBS   ?= 10
SIGNOFF_JOBS_BESIDE_ECO ?= 5
EXTRA_DRC_CFG  ?= signoff/$(DESIGN)-extra-rules.toml
EXTRA_DRC_OUT  ?= build/signoff-extra/$(DESIGN)
EXTRA_DRC_JOBS ?= 3
SIGNOFF_CHECKS_JOBS ?= 3

# Release 1.2 needs only release 1.1's patched sources, so its flow and
# sign-off run beside releases 1.0 and 1.1 from the start.
#
# Memory: a sign-off run holds about 7 to 8 GB in its own process beside
# its tools, and a run of the extra DRC rules at 3 jobs about 11 to 14 GB.
# With two of each, the ECO stage and the checks side by side, the first
# make signoff with release 1.2 filled the machine's 47 GB and the kernel
# killed both sign-off runs and the ECO's router. So under make signoff
# each recipe runs its sign-off run under one lock and its extra DRC run
# under another: one of each at a time, while the flows, the ECO and the
# own checks go on beside them. Outside make signoff the locks are empty.
SIGNOFF_LOCK   ?=
EXTRA_DRC_LOCK ?=
SIGNOFF_LOCKS   = SIGNOFF_LOCK='flock build/locks/signoff-run' EXTRA_DRC_LOCK='flock build/locks/extra-drc'

signoff:
	@mkdir -p build/locks
	rc=0; \
	$(MAKE) gated-signoff SIGNOFF_JOBS=$(SIGNOFF_JOBS_BESIDE_ECO) $(SIGNOFF_LOCKS) > build/signoff-gated.log 2>&1 & gated=$$!; \
	$(MAKE) signoff-releases $(SIGNOFF_LOCKS) || rc=1; \
	wait $$gated || { tail -n 30 build/signoff-gated.log; echo "FAIL: release 1.2, see build/signoff-gated.log"; rc=1; }; \
	tail -n 8 build/signoff-gated.log; \
	exit $$rc

signoff-releases: $(BUILD)/10_final.gds
	@mkdir -p $(CHECKS)
	rc=0; \
	$(EXTRA_DRC_LOCK) signoff run $(EXTRA_DRC_CFG) --only drc -j $(EXTRA_DRC_JOBS) --out $(EXTRA_DRC_OUT) > $(CHECKS)/extra_drc.log 2>&1 & drc=$$!; \
	$(MAKE) eco1-gds > $(CHECKS)/eco1_gds.log 2>&1 & eco=$$!; \
	$(SIGNOFF_LOCK) signoff run $(SIGNOFF_CFG) --record -j $(SIGNOFF_JOBS_BESIDE_ECO) --out $(SIGNOFF_OUT) 2>&1 | tee $(CHECKS)/signoff.log || rc=1; \
	$(MAKE) -k -j $(SIGNOFF_CHECKS_JOBS) signoff-checks || rc=1; \
	$(MAKE) -k path-tables layout-picture || rc=1; \
	wait $$drc || rc=1; \
	tail -n 4 $(CHECKS)/extra_drc.log; \
	grep -q '^PASS  drc' $(CHECKS)/extra_drc.log || { echo "FAIL: extra DRC rules, see $(CHECKS)/extra_drc.log"; rc=1; }; \
	grep -q '^SIGNOFF PASS' $(CHECKS)/signoff.log || { echo "FAIL: sign-off did not end SIGNOFF PASS"; rc=1; }; \
	wait $$eco || { tail -n 20 $(CHECKS)/eco1_gds.log; echo "FAIL: the ECO of release 1.1 did not build, see $(CHECKS)/eco1_gds.log"; rc=1; }; \
	$(MAKE) eco1-signoff || rc=1; \
	exit $$rc

# Every own check on the final layout and the sign-off run's results
signoff-checks: checks check-bist-fault check-bist-fault-case check-antenna-strict metal-density
