# ============================================================================
# cts.tcl  Clock trunk, tree, early macro clocks and repair
# ============================================================================

set fast_corner 1
source flow/load.tcl
read_db $build/6_dplace.odb
read_sdc $::env(SDC_FLOW)
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fences lifted
# ----------------------------------------------------------------------------

# The decoder fences steer global placement only. Tree and repair buffers
# belong to no group and could not be legalized inside them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The read capture registers were fixed beside their macro pins for global
# placement. From here the legalizer may move them by a site or a row.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The macros are clocked from a higher level of the tree after it is built,
# so they are taken out of the tree builder's sinks here.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer Metal5
clock_tree_synthesis -root_buf $::env(CLOCK_TREE_ROOT_CELL) -buf_list $::env(CLOCK_TREE_CELLS) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE) -apply_ndr none
set_parasitics

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The tree's root sits at the middle of its sinks. A root buffer beside the
# west pin drives the trunk to it, so the port sees one short load.
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {[dbu [$core xMin]] + $::env(CLOCK_ROOT_INSET)}]
set root_y [dbu [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
insert_buffer -net clk -buffer_cell $::env(CLOCK_ROOT_CELL) -location [list $root_x $root_y] \
  -buffer_name clock_root -net_name clock_trunk
set root_inst [[lindex [[$block findNet clk] getITerms] 0] getInst]
set trunk_net [[$root_inst findITerm X] getNet]
repair_clock_nets
detailed_placement

# The port net and the trunk carry every clock edge of the block, so they get
# twice the minimum width and spacing for electromigration life.
set rule_widths {}
set rule_spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend rule_widths $name [expr {2 * [dbu [$layer getWidth]]}]
  lappend rule_spacings $name [expr {2 * [dbu [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $rule_widths -spacing $rule_spacings
assign_ndr -ndr clock_trunk -net clk
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# ----------------------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------------------

# Each macro is hung on the clock net, among those near it, whose arrival
# comes closest to the registers' mean arrival less the planned lead. The
# lead moves macro hold repair into the read path's slack.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_pins [sta::all_registers -clock_pins]
set total 0.0
foreach pin $register_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $register_pins]}]
set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]

# Tree nets below the root, with their drivers' places and arrivals
set tree_nets {}
set pending [list $trunk_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set next [$output getNet]
    if {$next eq "NULL"} continue
    set arrival [get_property [get_pins [plain_name $inst]/X] arrival_max_rise]
    lappend tree_nets [list $next [$inst getLocation] $arrival]
    lappend pending $next
  }
}

# A net further away costs its wire's delay, about 0.5 ps per um on Metal5,
# so the reach grows with the column height.
foreach macro_pin $macro_clock_pins {
  set inst [$macro_pin getInst]
  set pin_box [$macro_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_cost 1e9
  foreach candidate $tree_nets {
    lassign $candidate net location arrival
    lassign $location x y
    set distance [dbu [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > $::env(MACRO_CLOCK_REACH)} continue
    set cost [expr {abs($arrival + 0.0005 * $distance - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clock net within $::env(MACRO_CLOCK_REACH) um of [plain_name $inst]"
  }
  $macro_pin connect $best
}
puts [format "Register mean clock arrival %.3f ns, macro target %.3f ns" $register_mean $target]

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach macro_pin $macro_clock_pins {
  set driver [[$macro_pin getNet] getFirstOutput]
  set driver_pin "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"
  set arrival [get_property [get_pins [string map {[ \\[ ] \\]} $driver_pin]] arrival_max_rise]
  puts [format "Macro clock %s/%s from %s at %.3f ns against %.3f" [plain_name [$macro_pin getInst]] \
    [[$macro_pin getMTerm] getName] $driver_pin $arrival $target]
}

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area

write_db $build/7_cts.odb
