# ============================================================================
# tdec-power.toml  Supply taps of the release 1.0 outline
# ============================================================================

# Shared by releases 1.0 and 1.1, which have the same outline.

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The four TopMetal2 taps of each rail, two on the north and two on the
# south edge, each fed where the chip wire lands on it, halfway between the
# die edge and the core. The outer bus's taps stand at a quarter and three
# quarters of the width, the inner bus's 40 um either side of the middle.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 740.0, 5.67], ["TopMetal2", 2196.0, 5.67],
               ["TopMetal2", 1428.0, 1827.63], ["TopMetal2", 1508.0, 1827.63]]
sources.VSS = [["TopMetal2", 1428.0, 5.67], ["TopMetal2", 1508.0, 5.67],
               ["TopMetal2", 740.0, 1827.63], ["TopMetal2", 2196.0, 1827.63]]
