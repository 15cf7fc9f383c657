# ============================================================================
# tdec-extra-rules.toml  The kit's extra DRC rules on the tdec layout
# ============================================================================

# The sign-off configuration leaves the kit's extra DRC rules out, as a
# release above 10,000 cells does. This one adds them, for a run of the drc
# check alone: signoff run signoff/tdec-extra-rules.toml --only drc
include = "signoff/tdec-base.toml"

[decks]
extra_rules = true
