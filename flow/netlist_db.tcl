# ============================================================================
# netlist_db.tcl  Synthesized netlist as a database, unplaced
# ============================================================================

source flow/load.tcl
read_physical
read_verilog $::env(NETLIST_INPUT)
link_design $::env(DESIGN)
write_db $::env(NETLIST_OUTPUT)
