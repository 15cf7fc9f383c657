# ============================================================================
# extract.tcl  Parasitics of a routed database
# ============================================================================

# Extraction drops the detailed router's patches from the database, so it
# runs in a session of its own that writes nothing but the SPEF.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

# The kit's rules are nominal. Sign-off takes the slow corner's capacitance
# 1.12 times and the fast corner's 0.88 times theirs, and so does the ECO.
# Each adjust_rc scales the extracted values, not the last adjustment.
set root [file rootname $::env(EXTRACT_SPEF)]
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${root}_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${root}_min.spef
