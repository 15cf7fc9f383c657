# ============================================================================
# global_route.tcl  Global route, antenna repair and fill
# ============================================================================

set fast_corner 1
source flow/load.tcl
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Macro input diodes
# ----------------------------------------------------------------------------

# The macros' LEFs carry no antenna gate area, so the router's repair and
# sign-off never see the gates behind their inputs, and the kit's stricter
# deck found 38 of them over the ratio on run route-6, on nets with no diode
# of their own. Every macro input that a logic cell drives gets a diode in
# the row of its pin, just outside the pin-edge halo. Tie nets are a few
# microns long and get none. The diodes go in ahead of the repair, which
# must see their load: added after it, they left the BIST write data's
# buffer tree 1.30 ns short (run route-7).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diode_width [dbu [$diode_master getWidth]]
set pin_halo $::env(HALO_PIN_EDGE)
set core_y0 [dbu [[$block getCoreArea] yMin]]
set row_height 3.78
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set x0 [dbu [$box xMin]]
  set x1 [dbu [$box xMax]]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set pin_box [$iterm getBBox]
    set pin_x [dbu [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [dbu [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {abs($pin_x - $x1) < abs($pin_x - $x0)} {
      set x [expr {$x1 + $pin_halo}]
    } else {
      set x [expr {$x0 - $pin_halo - $diode_width}]
    }
    set x [expr {0.48 * round($x / 0.48)}]
    set y [expr {$core_y0 + $row_height * floor(($pin_y - $core_y0) / $row_height)}]
    set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
    $diode setOrient [dict get $row_orient [um $y]]
    $diode setLocation [um $x] [um $y]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
global_connect
puts "Macro inputs: $diodes diodes beside their pins"
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal1 carries the follow-pin rails and cell pins. Every signal and clock
# net stays at or below Metal5, where the trunk's rule already doubles width
# and spacing. TopMetal1 joins the range with no tracks, so that Metal5 is
# not the top layer. The global router closes the top layer over a macro
# along every edge of the macro's obstruction below, and these macros' Metal4
# obstruction has an edge along their whole length (run place-10). Clock
# nets keep to Metal4 and Metal5, whose resistance the tree was built for.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# Metal2 holds most cell pin access, so it is kept emptier than the upper
# layers, which shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair on routed lengths
# ----------------------------------------------------------------------------

# Detours around the macro columns leave weak drivers on much longer wires
# than the placement's estimate, so slew and setup are repaired again on the
# routed lengths, and the design is routed again from scratch. Incremental
# routing during repair did not finish one repair pass in 50 minutes.
# Slew and capacitance keep a fifth in hand, since detailed routing lays
# the long nets across the columns longer than their routes here. The
# setup repair's unbuffering joins loads again, so the fanout limit is
# repaired a second time after it.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

detailed_placement
check_placement

global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $build/reports/congestion_repaired.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion map for the run record
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Misc/Regions false} -display_option [list "Heat Maps/Routing Congestion" true]
save_image -width 960 {*}$options $build/reports/congestion.png
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/groute_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/groute_hold.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes only: a jumper over a Metal5 wire would land on TopMetal1.
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 30 -diode_only
check_antennas

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) against
# routed wires.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $build/8_groute.odb

