# ============================================================================
# report_place.tcl  Placed timing, area and congestion estimate
# ============================================================================

source flow/load.tcl
read_db $build/6_dplace.odb
read_sdc $::env(SDC_FLOW)
set_parasitics
estimate_parasitics -placement
set reports $build/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 40 -format end > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set cells 0
set buffers 0
set cell_area 0.0
set buffer_area 0.0
set registers 0
set scan_registers 0
set clock_gates 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  }
  if {[string match sg13g2_*df* $name]} {
    incr registers
  }
  if {[string match sg13g2_sdf* $name]} {
    incr scan_registers
  }
  if {[string match sg13g2_slgcp* $name]} {
    incr clock_gates
  }
}
set core [$block getCoreArea]
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]

set channel [open $reports/place_timing.txt w]
puts $channel "Placed timing at the slow corner with the flow constraints"
puts $channel [format "%-28s %12.3f ns" "Worst setup slack" [worst_slack -max]]
puts $channel [format "%-28s %12.3f ns" "Total negative slack" [total_negative_slack -max]]
puts $channel [format "%-28s %12d" "Setup endpoints failing" [sta::endpoint_violation_count max]]
puts $channel [format "%-28s %12.2f x %.2f um" "Core" [dbu [$core dx]] [dbu [$core dy]]]
puts $channel [format "%-28s %12.1f %%" "Utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "%-28s %12d" "Cells" $cells]
puts $channel [format "%-28s %12d" "Cells without buffers" [expr {$cells - $buffers}]]
puts $channel [format "%-28s %12.0f um2" "Cell area" $cell_area]
puts $channel [format "%-28s %12.0f um2" "Cell area without buffers" [expr {$cell_area - $buffer_area}]]
puts $channel [format "%-28s %12d" "Registers" $registers]
puts $channel [format "%-28s %12d" "Scan registers" $scan_registers]
puts $channel [format "%-28s %12d" "Clock gates" $clock_gates]
close $channel

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# As in the global-route stage, TopMetal1 joins with no tracks so that the
# router does not close Metal5 over the macros
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The clock nets wait for the tree, and FastRoute stalls on them before it.
# Ten overflow iterations give the estimate, and routing takes the rest.
global_route -allow_congestion -skip_large_fanout_nets 200 -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/place_congestion.rpt

# Layout picture with cell and macro outlines only
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 960 {*}$options -display_option {Misc/Regions false} $reports/place.png
