# ============================================================================
# clock_fix.tcl  Clock leaf drivers over the slew limit, typical corner
# ============================================================================

# Sign-off holds the slew at every register's clock pin to 150 ps at the
# typical corner, a limit that the flow's slow and fast views do not carry.
# Each driver of a clock net over the margin goes up in size, or a buffer
# takes its loads where it has no larger size, and the changed nets are
# routed again.
set_thread_count $::env(THREADS)
set build $::env(BUILD)
read_liberty $::env(CELL_TYP_LIB)
foreach lib $::env(MACRO_TYP_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_FIX_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_FIX_SPEF)
set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# Drivers of the clock nets over the limit
set limit $::env(CLOCK_SLEW_LIMIT)
set drivers {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "CLOCK: [get_full_name $pin] at [format %.3f $slew] ns has no driver"
  }
  dict lappend drivers [$driver getInst] [format "%s %.3f" [get_full_name $pin] $slew]
}
puts "CLOCK: [dict size $drivers] clock drivers with a clock pin over [format %.3f $limit] ns at the typical corner"
dict for {inst pins} $drivers {
  puts "CLOCK: [plain_name $inst] [[$inst getMaster] getName], [llength $pins] pins over"
}
if {[dict size $drivers] == 0 || [info exists ::env(CLOCK_FIX_DRY_RUN)]} {
  write_db $::env(CLOCK_FIX_OUTPUT)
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

# The next size that brings every clock pin of the net under the limit, or
# a buffer beside the driver where it has no larger size
proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[plain_name [$load getInst]]/[[$load getMTerm] getName]"]]
      if {[llength $pin]} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}
set count 0
dict for {inst pins} $drivers {
  set master [[$inst getMaster] getName]
  if {[regexp {^(sg13g2_buf_)([0-9]+)$} $master -> stem size] && $size < 16} {
    for {set next [expr {$size * 2}]} {$next <= 16} {set next [expr {$next * 2}]} {
      $inst swapMaster [[ord::get_db] findMaster $stem$next]
      set slew [worst_load_slew $inst]
      if {$slew <= $limit} break
    }
    puts "CLOCK: [plain_name $inst] $master up to $stem$next, worst clock pin [format %.3f $slew] ns"
  } else {
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    lassign [$inst getLocation] x y
    insert_buffer -net [[$output getNet] getName] -buffer_cell sg13g2_buf_8 -location [list [dbu $x] [dbu $y]] \
      -buffer_name clock_fix_buffer_$count -net_name clock_fix_net_$count
    puts "CLOCK: [plain_name $inst] $master has no larger size, clock_fix_buffer_$count takes its loads"
  }
  incr count
}
global_connect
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
puts "CLOCK: $count drivers changed, $changed nets routed again"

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
  detailed_route -output_drc $::build/reports/clock_fix_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
route_changed

set antenna_round 0
while {[set violations [check_antennas]] > 0 && $antenna_round < 3} {
  puts "CLOCK: antenna round [incr antenna_round], $violations nets"
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 30 -diode_only
  route_changed
}
if {[set violations [check_antennas -report_file $build/reports/clock_fix_antenna.rpt]] > 0} {
  error "CLOCK: $violations nets break an antenna rule after the fix"
}
write_db $::env(CLOCK_FIX_OUTPUT)
