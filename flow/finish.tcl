# ============================================================================
# finish.tcl  Final database, DEF and netlist
# ============================================================================

source flow/load.tcl
read_db $build/9_trunk.odb
global_connect

write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/10_final.v
