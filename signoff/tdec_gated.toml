# ============================================================================
# tdec_gated.toml  Sign-off configuration of release 1.2, clock gated
# ============================================================================

include = "signoff/tdec_gated-base.toml"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As for releases 1.0 and 1.1, the kit's extra DRC rules run apart on the
# 5.3 mm2 die, since a release leaves them out above 10,000 cells.
[decks]
extra_rules = false
