# ============================================================================
# reroute_trunk.tcl  Clock trunk routed again on its own
# ============================================================================

source flow/load.tcl
read_db $build/9_eco2.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The ECO's route left a 94 um gap on Metal5 in the net from the root
# buffer to the tree (run route-4), which the router did not report. The
# port net and that net are routed again from their guides.
global_route -start_incremental
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set trunk [[$root findITerm X] getNet]
foreach net [list [[$block findBTerm clk] getNet] $trunk] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "Trunk: [$net getName] routed again"
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build/reports/trunk_drc.rpt -verbose 1
check_antennas

write_db $build/9_trunk.odb
