# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

set fast_corner 1
source flow/load.tcl
read_db $build/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
# The same layer ranges and adjustments as the global-route stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $build/9_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Only a database that misses timing is changed. Repaired cells move the
# nets whose pins change, whose wires are then removed and routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
  }
  return [lsort $pins]
}

proc route_changed {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $::build/reports/eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

if {$setup_slack < 0 || $hold_slack < 0} {
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.02 -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement

  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "ECO: $changed nets routed again"
  global_route -end_incremental
  route_changed
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Wires that the detailed router laid longer than their guides can break
# the antenna rules again. Diodes go in beside the gates, and the changed
# nets are routed again, for at most three rounds.
set round 0
while {[set violations [check_antennas]] > 0 && $round < 3} {
  puts "ECO: antenna round [incr round], $violations nets"
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 30 -diode_only
  route_changed
}
check_antennas -report_file $build/reports/eco_antenna.rpt

write_db $build/9_eco.odb
