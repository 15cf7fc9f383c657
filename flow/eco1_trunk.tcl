# ============================================================================
# eco1_trunk.tcl  Clock trunk of the ECO routed again on its own
# ============================================================================

# Runs only when the trunk check fails on the fix stage's database. Sign-off
# run 10 of release 1.1 found one Metal2 segment of the clk port net at the
# layer's minimum width, 0.20 um, under the trunk rule's 0.40 um, after the
# ECO's routing rounds. As release 1.0's trunk stage does, the port net and
# the net from the root buffer lose their wires and are routed again from
# new guides under their non-default rule; no cell moves.

source flow/load.tcl
read_db $::env(TRUNK_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -start_incremental
set port_net [[$block findBTerm clk] getNet]
set root NULL
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq "NULL"} {
  error "ECO trunk: clk drives no root buffer"
}
set trunk [[$root findITerm X] getNet]
foreach net [list $port_net $trunk] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    error "ECO trunk: [$net getName] has no non-default rule"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO trunk: [$net getName] routed again under rule [$rule getName]"
}
set channel [open $::env(ECO_NETS) w]
puts $channel [$port_net getName]
puts $channel [$trunk getName]
close $channel
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build/reports/eco1_trunk_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco1_trunk_antenna.rpt

write_db $::env(TRUNK_OUTPUT)
