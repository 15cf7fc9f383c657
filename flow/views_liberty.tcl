# ============================================================================
# views_liberty.tcl  Liberty timing model of one corner
# ============================================================================

# Each corner runs in a session of its own with only its libraries. With
# both corners loaded the fast model took the slow clock-to-output, which
# hides hold misses at the chip level.
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

report_parasitic_annotation
report_clock_latency -clocks clk

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEWS_LIBERTY)
