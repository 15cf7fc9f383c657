# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/load.tcl
read_db $build/3_pdn.odb
read_sdc $::env(SDC_FLOW)
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Macro pin stand-ins
# ----------------------------------------------------------------------------

# The placer takes a fixed macro's pin offsets about the centre of the
# unrotated master, so every pin of an R90 or R270 macro appears displaced
# by half the difference of its width and height along the diagonal (238.9
# um for 256x48, 332.8 um for 256x64), and their ties and drivers went
# there (run place-11). For the placement each connected macro input is
# moved to a fixed antenna cell standing on the pin, and moved back after.
set block [ord::get_db_block]
set stand_in [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set stand_in_pin [lindex [$stand_in getMTerms] 0]
foreach mterm [$stand_in getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set stand_in_pin $mterm
  }
}
set half_width [expr {[$stand_in getWidth] / 2}]
set half_height [expr {[$stand_in getHeight] / 2}]
set stand_ins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $half_width}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $half_height}]
    set proxy [odb::dbInst_create $block $stand_in "pin_stand_in_[llength $stand_ins]"]
    $proxy setLocation $x $y
    $proxy setPlacementStatus FIRM
    $iterm disconnect
    [$proxy findITerm [$stand_in_pin getName]] connect $net
    lappend stand_ins [list $iterm $proxy]
  }
}
puts "Macro pins: [llength $stand_ins] inputs stand in at their pins for the placement"

# A release may stop the placer at a higher overflow, where its density
# penalty would otherwise keep spreading the cells once overflow stalls
set overflow_args {}
if {[info exists ::env(PLACE_OVERFLOW)] && $::env(PLACE_OVERFLOW) ne ""} {
  set overflow_args [list -overflow $::env(PLACE_OVERFLOW)]
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven {*}$overflow_args

foreach entry $stand_ins {
  lassign $entry iterm proxy
  set net [[$proxy findITerm [$stand_in_pin getName]] getNet]
  odb::dbInst_destroy $proxy
  $iterm connect $net
}

# Buffers from the timing-driven repair need their supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/4_gplace.odb
