# ============================================================================
# eco_fix.tcl  Last electrical fixes on the routed database
# ============================================================================
#
# Environment: FIX_INPUT (the routed .odb), FIX_SPEF (stem of its extracted
# _max.spef and _min.spef), FIX_OUTPUT.
#
# The ECO rounds size drivers up, but a driver that has no larger size stays
# over its limit: run route-6 left an o21ai_1 driving 770 um of wire at
# 2.52 ns of slew against 2.507. Each such driver gets a buffer beside it
# that takes over its loads. Drivers that can grow go up two sizes, as in
# the ECO rounds. With nothing over a limit the database passes unchanged.

set fast_corner 1
source flow/load.tcl
read_db $::env(FIX_INPUT)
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
read_spef -corner slow $::env(FIX_SPEF)_max.spef
read_spef -corner fast $::env(FIX_SPEF)_min.spef

# Drivers of the pins over their slew or capacitance limit
set file $build/reports/fix_violators.rpt
report_check_types -max_slew -max_capacitance -violators > $file
set channel [open $file]
set report [read $channel]
close $channel
set drivers {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "FIX: no instance $inst_name in the slew and capacitance report"
  }
  set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set drivers [$driver getInst] $driver
  }
}
puts "FIX: [dict size $drivers] drivers over a slew or capacitance limit"
report_worst_slack -max
report_worst_slack -min
if {[dict size $drivers] == 0} {
  write_db $::env(FIX_OUTPUT)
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

# Two sizes up where the kit has them, else a buffer beside the driver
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
set count 0
dict for {inst driver} $drivers {
  set larger [larger_master [$inst getMaster]]
  if {$larger ne "NULL" && [larger_master $larger] ne "NULL"} {
    set larger [larger_master $larger]
  }
  if {$larger ne "NULL"} {
    puts "FIX: [plain_name $inst] [[$inst getMaster] getName] up to [$larger getName]"
    $inst swapMaster $larger
  } else {
    lassign [$inst getLocation] x y
    set net [$driver getNet]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list [dbu $x] [dbu $y]] \
      -buffer_name fix_buffer_$count -net_name fix_net_$count
    puts "FIX: [plain_name $inst] [[$inst getMaster] getName] has no larger size, fix_buffer_$count takes its loads"
  }
  incr count
}
global_connect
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
puts "FIX: $changed nets routed again"

# The clock port's net and the root buffer's net are routed again, as in
# every ECO round, since the detailed route can leave the trunk open
set port_net [[$block findBTerm clk] getNet]
set root [[lindex [$port_net getITerms] 0] getInst]
foreach net [list $port_net [[$root findITerm X] getNet]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
proc route_changed {} {
  detailed_route -output_drc $::build/reports/fix_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
route_changed

# Diodes for a net that the new route left over an antenna ratio, as in the
# ECO rounds, for at most three rounds
set antenna_round 0
while {[set violations [check_antennas]] > 0 && $antenna_round < 3} {
  puts "FIX: antenna round [incr antenna_round], $violations nets"
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 30 -diode_only
  route_changed
}
if {[set violations [check_antennas -report_file $build/reports/fix_antenna.rpt]] > 0} {
  error "FIX: $violations nets break an antenna rule after the fix"
}
write_db $::env(FIX_OUTPUT)
