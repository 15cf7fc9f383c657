# ============================================================================
# views_spef.tcl  Parasitics of the final block at every corner
# ============================================================================

read_db $::env(VIEWS_DB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF_typ)

# The kit's rules are nominal. Sign-off takes the slow corner's capacitance
# 1.12 times and the fast corner's 0.88 times theirs. adjust_rc scales the
# extracted values, not the last adjustment, so each factor is the whole one.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(VIEWS_SPEF_slow)
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(VIEWS_SPEF_fast)
