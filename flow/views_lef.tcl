# ============================================================================
# views_lef.tcl  LEF abstract of the final block
# ============================================================================

set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)

# Occupied layers blocked whole
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
