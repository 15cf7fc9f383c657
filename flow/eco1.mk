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

.PHONY: eco1-src eco1-synth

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
