# ============================================================================
# gated.mk  Release 1.2: release 1.1's RTL with clock gating, implemented anew
# ============================================================================

# Release 1.2 synthesizes release 1.1's patched copy (flow/eco1.mk) with
# clock gates inserted, and takes it through release 1.0's stages on an
# outline of its own, in a build folder of its own. Releases 1.0 and 1.1
# keep their settings: the gating settings join a stage's stamp only where
# they are set.
GATED_NAME   = $(DESIGN)_gated
GATED_BUILD  = build/$(GATED_NAME)
GATED_CFG    = signoff/$(GATED_NAME).toml
GATED_OUT    = build/signoff/$(GATED_NAME)
GATED_CHECKS = build/checks-gated

# Registers per gate below which a gate costs more than it saves, from
# sign-off run 11's instance power: a free-running scan register takes
# 4.64 uW at the median, an existing gate up to 5.78 uW, so at an enable
# duty of one half three registers pay for their gate.
GATED_MIN_SIZE = 3

# The outline of release 1.2, derived from its own synthesized area at 53 %
# and 1.6:1 (Procyon-TDEC Floorplan, section on release 1.2)
GATED_CORE_WIDTH  = 2894.88
GATED_CORE_HEIGHT = 1799.28

GATED_VARS = BUILD=$(GATED_BUILD) DESIGN_JSON=$(ECO_SRC)/design.json \
             CLOCK_GATING=1 CLOCK_GATING_KEEP=flow/gating_keep.tsv CLOCK_GATING_MIN_SIZE=$(GATED_MIN_SIZE) \
             CORE_WIDTH=$(GATED_CORE_WIDTH) CORE_HEIGHT=$(GATED_CORE_HEIGHT) \
             FLOORPLAN_SETTINGS_OVERRIDE='CORE_WIDTH CORE_HEIGHT' \
             SIGNOFF_CFG=$(GATED_CFG) SIGNOFF_OUT=$(GATED_OUT) CHECKS=$(GATED_CHECKS)

.PHONY: gated-synth gated-place gated-gds

gated-synth: $(ECO_SRC)/design.json
	$(MAKE) $(GATED_VARS) $(GATED_BUILD)/1_synth_named.v

gated-place: gated-synth
	$(MAKE) $(GATED_VARS) $(GATED_BUILD)/6_dplace.odb

gated-gds: gated-synth
	$(MAKE) $(GATED_VARS) $(GATED_BUILD)/10_final.gds

# Any other target of the flow on release 1.2: make gated-do-TARGET
gated-do-%: $(ECO_SRC)/design.json
	$(MAKE) $(GATED_VARS) $*

# ----------------------------------------------------------------------------
# Clock gate activity
# ----------------------------------------------------------------------------

# Enable duty of every clock gate in the bench's workload run on the gated
# netlist, and the clock-pin power that the inserted gates save:
# make gated-do-gate-activity
ACTIVITY_NETLIST = $(BUILD)/1_synth.v
ACTIVITY_GROUPS  = $(BUILD)/gating_groups.tsv
ACTIVITY_OUT     = $(BUILD)/gate_activity
ACTIVITY_THREADS = 4

.PHONY: gate-activity gate-activity-case

gate-activity:
	@mkdir -p $(BUILD)/logs
	$(PYTHON) scripts/gate_activity.py $(ACTIVITY_NETLIST) --design $(DESIGN_JSON) --groups $(ACTIVITY_GROUPS) \
	  --out $(ACTIVITY_OUT) --threads $(ACTIVITY_THREADS) 2>&1 | tee $(BUILD)/logs/gate_activity.log

# A netlist without the gate of group 17 must fail before the simulation
gate-activity-case:
	@mkdir -p $(ACTIVITY_OUT)_case
	sed '/\.cg_gate_17  *(/,/);/d' $(ACTIVITY_NETLIST) > $(ACTIVITY_OUT)_case/cut.v
	if $(PYTHON) scripts/gate_activity.py $(ACTIVITY_OUT)_case/cut.v --design $(DESIGN_JSON) \
	    --groups $(ACTIVITY_GROUPS) --out $(ACTIVITY_OUT)_case > $(ACTIVITY_OUT)_case/run.log 2>&1; then \
	  cat $(ACTIVITY_OUT)_case/run.log; echo "gate_activity.py passed a netlist without a gate"; exit 1; \
	fi
	grep 'FAIL: group 17 (g_decoder\[0\].u_dec_core.u_scheduler) has no gate cg_gate_17 in the netlist' \
	  $(ACTIVITY_OUT)_case/run.log
