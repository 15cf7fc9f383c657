# ============================================================================
# tdec_gated-extra-rules.toml  Extra DRC rules on the release 1.2 layout
# ============================================================================

# For a run of the drc check alone:
# signoff run signoff/tdec_gated-extra-rules.toml --only drc
include = "signoff/tdec_gated-base.toml"

[decks]
extra_rules = true
