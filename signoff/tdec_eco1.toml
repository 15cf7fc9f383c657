# ============================================================================
# tdec_eco1.toml  Sign-off configuration of release 1.1, the weight ECO
# ============================================================================

# Everything but the choice of DRC decks is in the base configuration, which
# the configuration with the kit's extra DRC rules shares.
include = "signoff/tdec_eco1-base.toml"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As for release 1.0, the kit's extra DRC rules run apart on the 5.5 mm2
# die, since a release leaves them out above 10,000 cells.
[decks]
extra_rules = false
