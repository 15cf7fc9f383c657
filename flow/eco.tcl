# ============================================================================
# eco.tcl  Timing, electrical and antenna ECO on the routed database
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

read_spef -corner slow $::env(ECO_SPEF)_max.spef
read_spef -corner fast $::env(ECO_SPEF)_min.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# A later round starts from the earlier round's extracted wires, and has
# nothing to do once those are clean.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts "ECO round $round: $electrical slew and capacitance violations, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
if {$round > 1 && $electrical == 0 && $setup >= 0.0 && $hold >= 0.0} {
  puts "ECO round $round: nothing to repair"
  write_db $::env(ECO_OUTPUT)
  exit
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# The tree builder left a few clock buffers over the kit's fanout limit of 8.
# Each gets a twin on the same input, which takes the half of the loads
# east of their middle.
set fanout_limit 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {$iterm ne $driver} {
        lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
  }
  if {[llength $loads] <= $fanout_limit} continue
  set loads [lsort -integer -index 0 $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set x 0
  set y 0
  foreach entry $moved {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $twin_net
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  puts "ECO: [plain_name $inst] drove [llength $loads] clock pins, [llength $moved] move to its twin"
}
global_connect

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

# The next larger size of a cell that is not barred
proc larger_master {master} {
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size]} {
    return NULL
  }
  for {set next [expr {$size * 2}]} {$next <= 16} {set next [expr {$next * 2}]} {
    set larger [[ord::get_db] findMaster $stem$next]
    if {$larger ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $stem$next] < 0} {
      return $larger
    }
  }
  return NULL
}

# Drivers of the pins over their slew or capacitance limit go up two sizes
# where they can, which leaves some margin for the typical corner, in up to
# four passes
proc upsize_drivers {} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set file $::build/reports/eco${::round}_sizing.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set report [read $channel]
    close $channel
    set drivers {}
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name in the slew and capacitance report"
      }
      set net [[$inst findITerm $pin_name] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [$driver getInst] 1
      }
    }
    set resized 0
    foreach inst [dict keys $drivers] {
      set larger [larger_master [$inst getMaster]]
      if {$larger ne "NULL" && [larger_master $larger] ne "NULL"} {
        set larger [larger_master $larger]
      }
      if {$larger ne "NULL" && ![$inst isFixed]} {
        $inst swapMaster $larger
        incr resized
      }
    }
    puts "ECO: sizing pass $pass, [dict size $drivers] drivers over a limit, $resized upsized"
    if {$resized == 0} break
  }
}

# The first round repairs slew, capacitance and fanout by buffering. New
# nets have no parasitics until the next round, in which the buffering of
# the first had made 0.46 pF nets (run route-5), so a later round only
# sizes drivers up, and setup repair only sizes and swaps pins. Antenna
# diodes count as fanout here but not at sign-off, so no later round
# repairs fanout.
if {$round == 1} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
} else {
  upsize_drivers
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# Repaired cells move the nets whose pins change, whose wires are then
# removed and routed again.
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

# The detailed route of an earlier round can leave the trunk open without a
# report (run route-4), so the clock port's net and the root buffer's net
# are routed again in every round.
set port_net [[$block findBTerm clk] getNet]
set root [[lindex [$port_net getITerms] 0] getInst]
foreach net [list $port_net [[$root findITerm X] getNet]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

proc route_changed {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $::build/reports/eco${::round}_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

route_changed

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Wires that the detailed router laid longer than their guides can break
# the antenna rules again. Diodes go in beside the gates, and the changed
# nets are routed again, for at most three rounds.
set antenna_round 0
while {[set violations [check_antennas]] > 0 && $antenna_round < 3} {
  puts "ECO: antenna round [incr antenna_round], $violations nets"
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 30 -diode_only
  route_changed
}
check_antennas -report_file $build/reports/eco${round}_antenna.rpt

write_db $::env(ECO_OUTPUT)
