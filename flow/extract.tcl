# ============================================================================
# extract.tcl  Parasitics of a routed database
# ============================================================================

# Extraction drops the detailed router's patches from the database, so it
# runs in a session of its own that writes nothing but the SPEF.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
