# ============================================================================
# eco1_fix.tcl  Last setup misses and cell orientation after repair
# ============================================================================

set fast_corner 1
source flow/load.tcl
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

read_spef -corner slow $::env(ECO_SPEF)_max.spef
read_spef -corner fast $::env(ECO_SPEF)_min.spef
report_worst_slack -max
report_worst_slack -min
report_tns

set patch_cells {}
set channel [open $::env(ECO_NEW_CELLS)]
while {[gets $channel name] >= 0} {
  dict set patch_cells $name 1
}
close $channel

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
  }
  return [lsort $pins]
}

remove_fillers
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Orientation of the start cells
# ----------------------------------------------------------------------------

# The size revert of the repair stage put a start cell back in its place
# but left the orientation that the legalizer had given its larger size,
# so its supply pins missed the row's rails. A cell takes its row's
# orientation again, or the row's mirror image across the y axis.
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set flipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $patch_cells [plain_name $inst]]} continue
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $rows $y]} continue
  set row_orient [dict get $rows $y]
  set orient [$inst getOrient]
  set mirrored [dict get {R0 MY MX R180} $row_orient]
  if {$orient ne $row_orient && $orient ne $mirrored} {
    set flip [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
    set location [$inst getLocation]
    $inst setOrient $flip
    $inst setLocation {*}$location
    puts "ECO fix: [plain_name $inst] from $orient to $flip, as its row"
    incr flipped
  }
}
puts "ECO fix: $flipped start cells take their row's orientation again"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The misses are release paths from registers whose output nets the cones
# now load with long wires to the new cells. On every net of a missing
# path that drives cells of the patch as well as start cells, the patch's
# loads move behind one buffer of their own beside the net's driver, so
# that the start cells see their old wire again.
set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0]
puts "ECO fix: [llength $paths] missing paths"
set nets {}
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
  }
}
set shielded 0
dict for {net flag} $nets {
  set patch_loads {}
  set start_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $patch_cells [plain_name $load]]} {
      lappend patch_loads [get_full_name [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]]
    } elseif {![string match sg13g2_antennanp* [[$load getMaster] getName]]} {
      incr start_loads
    }
  }
  if {[llength $patch_loads] == 0 || $start_loads == 0} continue
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins [get_pins $patch_loads] \
    -location [list [dbu $x] [dbu $y]] -buffer_name eco1_shield -net_name eco1_shield
  incr shielded
  puts "ECO fix: [plain_name $net] drives [llength $patch_loads] cells of the patch through a buffer of their own"
}
puts "ECO fix: $shielded nets shielded"

# New buffers and cells of the patch may be resized on the missing paths
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [plain_name $inst]] && [string match eco1_shield* [$inst getName]]} {
    dict set patch_cells [plain_name $inst] 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [plain_name $inst]]} {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
report_worst_slack -max
report_tns

set start_status {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [plain_name $inst]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    dict set start_status $inst [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst entry} $start_status {
  $inst setPlacementStatus [lindex $entry 0]
  if {[$inst getLocation] ne [lindex $entry 1] || [$inst getOrient] ne [lindex $entry 2]} {
    error "ECO fix: start cell [plain_name $inst] moved"
  }
}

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
puts "ECO fix: $changed nets routed again"
global_route -end_incremental

proc route_changed {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $::build/reports/eco1_fix_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

route_changed

set antenna_round 0
while {[set violations [check_antennas]] > 0 && $antenna_round < 3} {
  puts "ECO fix: antenna round [incr antenna_round], $violations nets"
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 30 -diode_only
  route_changed
}
check_antennas -report_file $build/reports/eco1_fix_antenna.rpt

write_db $::env(ECO_OUTPUT)
