# ============================================================================
# tdec.toml  Sign-off configuration of the tdec block
# ============================================================================

# Everything but the choice of DRC decks is in the base configuration, which
# the configuration with the kit's extra DRC rules shares.
include = "signoff/tdec-base.toml"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra DRC rules run one deck per thread on the flat 5.5 mm2 die,
# and one deck had not ended after 70 minutes. A release leaves them out
# above 10,000 cells, so the main rules stand alone here too.
[decks]
extra_rules = false
