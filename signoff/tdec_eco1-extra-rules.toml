# ============================================================================
# tdec_eco1-extra-rules.toml  Extra DRC rules on the release 1.1 layout
# ============================================================================

# For a run of the drc check alone:
# signoff run signoff/tdec_eco1-extra-rules.toml --only drc
include = "signoff/tdec_eco1-base.toml"

[decks]
extra_rules = true
