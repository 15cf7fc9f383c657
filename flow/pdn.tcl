# ============================================================================
# pdn.tcl  Power grid, edge buses and supply taps
# ============================================================================

source flow/load.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu [$core xMin]]
set core_y0 [dbu [$core yMin]]
set core_x1 [dbu [$core xMax]]
set core_y1 [dbu [$core yMax]]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The macros' array supply VDDARRAY! joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set strap_tm1 $::env(STRAP_TM1_WIDTH)
set strap_tm2 $::env(STRAP_TM2_WIDTH)
set pitch_tm1 $::env(STRAP_TM1_PITCH)
set pitch_tm2 $::env(STRAP_TM2_PITCH)
set bus     $::env(BUS_TM2_WIDTH)
set spacing 5.0

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1 -spacing [expr {$pitch_tm1 / 2 - $strap_tm1}] \
  -pitch $pitch_tm1 -offset [expr {$pitch_tm1 / 4}] -extend_to_core_ring

# Edge buses: a VDD and a VSS strap along the south and the north edge
set bus_pair [expr {2 * $bus + $spacing}]
add_pdn_stripe -grid core -layer TopMetal2 -width $bus -spacing $spacing -offset [expr {$bus / 2}] \
  -pitch [expr {$core_y1 - $core_y0 - $bus_pair}] -number_of_straps 2 -starts_with POWER

# East-west straps between the buses
set inner_offset [expr {$bus_pair + $pitch_tm2 / 2 + $strap_tm2 / 2}]
set inner_count [expr {int(($core_y1 - $core_y0 - 2 * $bus_pair - $pitch_tm2) / $pitch_tm2) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2 -spacing [expr {$pitch_tm2 / 2 - $strap_tm2}] \
  -pitch $pitch_tm2 -offset $inner_offset -number_of_straps $inner_count

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The rotated macros' Metal4 supply pins run east-west, VDD every 11.24 um
# from 4.26 um and VSS 5.62 um above each, in either orientation. Metal5
# stripes lie along one pair in MACRO_STRIPE_PAIRS for the full width of
# the macro, so that the other Metal5 tracks stay free for signals over the
# column, and the TopMetal1 straps land on the stripes only. VDD stripes
# cover the periphery VDD! and the VDDARRAY! segments of a pin alike.
set pin_width  2.81
set pin_period 11.24
define_pdn_grid -macro -name macros -cells $::env(MACRO_CELLS) -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $pin_width -spacing [expr {$pin_period / 2 - $pin_width}] \
  -pitch [expr {$::env(MACRO_STRIPE_PAIRS) * $pin_period}] -offset [expr {4.26 + $pin_width / 2}] -starts_with POWER
add_pdn_stripe -grid macros -layer TopMetal1 -width $strap_tm1 -nets VDD -offset 12.0 -pitch 94.0
add_pdn_stripe -grid macros -layer TopMetal1 -width $strap_tm1 -nets VSS -offset 40.0 -pitch 38.0 -number_of_straps 2
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
add_pdn_connect -grid macros -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Each rail has two taps on the north and two on the south edge, each a
# TopMetal2 feed from the die edge to its own bus. The outer bus's taps
# stand at a quarter and three quarters of the width. The inner bus's feeds
# pass the outer bus through gaps cut into it midway between those taps,
# where the outer bus carries almost no current, and the outer bus's vias
# in the gaps go with it, so that a chip wire on TopMetal2 reaches every tap
# without crossing the other rail. Gaps cut beside the outer taps sent the
# taps' current across them on the Metal1 rails below, at up to 115 % of
# the derated limit (run route-7).
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set die_y1 [dbu [[$block getDieArea] yMax]]
set tap_half [expr {$::env(TAP_WIDTH) / 2.0}]
set tap_offset $::env(TAP_OFFSET)
set width [expr {$core_x1 - $core_x0}]

set buses {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box getDX] <= [$box getDY]} continue
      if {[dbu [$box getDY]] < $bus - 0.01} continue
      lappend buses [list $name $box [dbu [$box yMin]] [dbu [$box yMax]]]
    }
  }
}

foreach name {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $name] $name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
}

foreach edge {south north} {
  if {$edge eq "south"} {
    set pair [lrange [lsort -real -index 2 $buses] 0 1]
  } else {
    set pair [lrange [lsort -real -decreasing -index 3 $buses] 0 1]
  }
  lassign $pair outer inner
  lassign $outer outer_net outer_box outer_y0 outer_y1
  lassign $inner inner_net inner_box inner_y0 inner_y1
  if {$outer_net eq $inner_net} {
    error "the $edge edge has two $outer_net buses"
  }
  set outer_swire [$outer_box getSWire]
  set inner_swire [$inner_box getSWire]

  # Feeds from the die edge to the far side of each bus
  set feeds {}
  set middle [expr {4.0 * round(($core_x0 + 0.5 * $width) / 4.0)}]
  foreach fraction {0.25 0.75} side {-1 1} {
    set x_outer [expr {4.0 * round(($core_x0 + $fraction * $width) / 4.0)}]
    set x_inner [expr {$middle + $side * $tap_offset}]
    if {$edge eq "south"} {
      lappend feeds [list $outer_net $outer_swire $x_outer 0.0 $outer_y1]
      lappend feeds [list $inner_net $inner_swire $x_inner 0.0 $inner_y1]
    } else {
      lappend feeds [list $outer_net $outer_swire $x_outer $outer_y0 $die_y1]
      lappend feeds [list $inner_net $inner_swire $x_inner $inner_y0 $die_y1]
    }
  }

  # Gaps in the outer bus, and its vias there
  set gaps {}
  foreach feed $feeds {
    lassign $feed net swire x
    if {$net eq $inner_net} {
      lappend gaps [list [expr {$x - $tap_half - $spacing}] [expr {$x + $tap_half + $spacing}]]
    }
  }
  set gaps [lsort -real -index 0 $gaps]
  set doomed {}
  foreach swire [[$block findNet $outer_net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[$via getTopLayer] ne $tm2} continue
      set x0 [dbu [$box xMin]]
      set x1 [dbu [$box xMax]]
      set y0 [dbu [$box yMin]]
      set y1 [dbu [$box yMax]]
      if {$y1 <= $outer_y0 || $y0 >= $outer_y1} continue
      foreach gap $gaps {
        if {$x1 > [lindex $gap 0] && $x0 < [lindex $gap 1]} {
          lappend doomed $box
          break
        }
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  set removed [llength $doomed]
  set x [dbu [$outer_box xMin]]
  set x_end [dbu [$outer_box xMax]]
  odb::dbSBox_destroy $outer_box
  foreach gap $gaps {
    odb::dbSBox_create $outer_swire $tm2 [um $x] [um $outer_y0] [um [lindex $gap 0]] [um $outer_y1] STRIPE
    set x [lindex $gap 1]
  }
  odb::dbSBox_create $outer_swire $tm2 [um $x] [um $outer_y0] [um $x_end] [um $outer_y1] STRIPE
  puts "The $edge $outer_net bus has [llength $gaps] gaps for the $inner_net feeds, $removed TopVia2 arrays removed"

  foreach feed $feeds {
    lassign $feed net swire x y0 y1
    set x0 [expr {$x - $tap_half}]
    set x1 [expr {$x + $tap_half}]
    odb::dbSBox_create $swire $tm2 [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
    set pin [odb::dbBPin_create [$block findBTerm $net]]
    odb::dbBox_create $pin $tm2 [um $x0] [um $y0] [um $x1] [um $y1]
    $pin setPlacementStatus FIRM
    puts "Tap $net on the $edge edge at x [format %.2f $x], TopMetal2 from y [format %.2f $y0] to [format %.2f $y1]"
  }
}

foreach name {VDD VSS} {
  set count [llength [[$block findBTerm $name] getBPins]]
  if {$count != 4} {
    error "$name has $count taps, not four"
  }
}

# Every shape of each rail must hang together and reach its taps
foreach name {VDD VSS} {
  if {![check_power_grid -net $name -floorplanning]} {
    error "$name grid is not in one piece"
  }
}

write_db $build/3_pdn.odb
