# ============================================================================
# eco1_repair.tcl  Timing and electrical repair after the weight patch
# ============================================================================

set fast_corner 1
source flow/load.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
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

read_spef -corner slow $::env(ECO_SPEF)_max.spef
read_spef -corner fast $::env(ECO_SPEF)_min.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts "ECO repair round $round: $electrical slew and capacitance violations, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
if {$electrical == 0 && $setup >= 0.0 && $hold >= 0.0} {
  puts "ECO repair round $round: nothing to repair"
  write_db $::env(ECO_OUTPUT)
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair may resize cells and add buffers in free sites. It removes no
# buffer, clones no gate and swaps no pins, so every start cell stays, and
# a start cell that it resized must keep its place.
set patch_cells {}
set channel [open $::env(ECO_NEW_CELLS)]
while {[gets $channel name] >= 0} {
  dict set patch_cells $name 1
}
close $channel

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
  }
  return [lsort $pins]
}

remove_fillers
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [plain_name $inst]]} {
    dict set kept $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] \
      [$inst getOrient]]
  }
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
global_route -start_incremental

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_buffer_removal

set names {}
foreach inst [$block getInsts] {
  dict set names $inst 1
}
set resized {}
dict for {inst entry} $kept {
  if {![dict exists $names $inst]} {
    error "ECO repair: a start cell was removed"
  }
  if {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    dict set resized $inst 1
  }
}
puts "ECO repair round $round: [dict size $resized] start cells resized"

# New cells and resized start cells are legalized with the other start
# cells locked. A resized start cell that would have to move takes its old
# size back in its old place and orientation, and the new cells are
# legalized again around it.
proc legalize {movable} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![dict exists $movable $inst] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
}

set movable $resized
foreach inst [$block getInsts] {
  if {![dict exists $kept $inst]} {
    dict set movable $inst 1
  }
}
legalize $movable
set restored 0
dict for {inst flag} $resized {
  lassign [dict get $kept $inst] master location status orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation {*}$location
    dict unset movable $inst
    incr restored
  }
}
if {$restored > 0} {
  puts "ECO repair round $round: $restored resized start cells would move and keep their old size"
  legalize $movable
}
dict for {inst entry} $kept {
  $inst setPlacementStatus [lindex $entry 2]
  if {[$inst getLocation] ne [lindex $entry 1] || [$inst getOrient] ne [lindex $entry 3]} {
    error "ECO repair: start cell [plain_name $inst] moved or turned"
  }
}

set added 0
set channel [open $::env(ECO_NEW_CELLS) a]
foreach inst [$block getInsts] {
  if {![dict exists $kept $inst] && ![dict exists $patch_cells [plain_name $inst]]} {
    puts $channel [plain_name $inst]
    incr added
  }
}
close $channel
puts "ECO repair round $round: $added cells added"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set changed 0
set channel [open $::env(ECO_NETS) w]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $channel [plain_name $net]
    incr changed
  }
}
close $channel
puts "ECO repair round $round: $changed nets routed again"
global_route -end_incremental

proc route_changed {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $::build/reports/eco1_repair${::round}_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

route_changed

set antenna_round 0
while {[set violations [check_antennas]] > 0 && $antenna_round < 3} {
  puts "ECO repair round $round: antenna round [incr antenna_round], $violations nets"
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 30 -diode_only
  route_changed
}
check_antennas -report_file $build/reports/eco1_repair${round}_antenna.rpt

write_db $::env(ECO_OUTPUT)
