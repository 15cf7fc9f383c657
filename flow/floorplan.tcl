# ============================================================================
# floorplan.tcl  Outline, macro columns, halos, tracks and pins
# ============================================================================

source flow/load.tcl
read_physical
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FLOW)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist clean-up and scan cells
# ----------------------------------------------------------------------------

# ABC buffers its own fanout without wire loads, so its buffers are dropped
# and repair sizes the nets after placement.
remove_buffers

# The TAP's tck registers hold the test access state and stay off the chains.
# Scan replacement must run before the power grid exists.
set tap_registers [all_registers -clock tck -cells]
set_dont_touch $tap_registers
scan_replace
unset_dont_touch $tap_registers

# Every register of the kit has a reset pin, so each one without a reset
# takes a tie cell of its own, as does every constant macro pin.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# ----------------------------------------------------------------------------
# Assignment table
# ----------------------------------------------------------------------------

set columns {}
foreach column $::env(MACRO_COLUMNS) {
  lappend columns [split $column ,]
}

# Units whose cells each strip holds; cells of no listed unit go to S0. The
# input writer's row queue for a buffer belongs to that buffer's strip, and
# the packer lane of a channel to the strip of its two buffers.
set strips {S0 S1 S2 S3 S4 S5}
set strip_units {
  S0 {u_iw_writer u_cfg_registers u_mbist_controller u_reset_sync u_bist_request_sync}
  S1 {g_buffer[0] g_buffer[1] g_buffer[4] g_buffer[5]
      u_iw_writer.g_buffer[0] u_iw_writer.g_buffer[1] u_iw_writer.g_buffer[4] u_iw_writer.g_buffer[5]
      u_op_packer.g_lane[0] u_op_packer.g_lane[2]}
  S2 {g_buffer[2] g_buffer[3] g_buffer[6] g_buffer[7] u_tap_controller
      u_iw_writer.g_buffer[2] u_iw_writer.g_buffer[3] u_iw_writer.g_buffer[6] u_iw_writer.g_buffer[7]
      u_op_packer u_op_packer.g_lane[1] u_op_packer.g_lane[3]}
  S3 {g_decoder[0] g_bank[0] g_bank[1] g_store[0] g_store[1]}
  S4 {g_decoder[1] g_bank[2] g_bank[3] g_store[2] g_store[3]}
  S5 {}
}

# ----------------------------------------------------------------------------
# Cell area by strip
# ----------------------------------------------------------------------------

# Registers and wrapper cells carry their unit in their names. Every other
# cell joins the unit of the first register or macro whose input cone holds
# it, searched backwards from those anchors in name order.
proc unit_of {name} {
  if {[regexp {^(u_iw_writer\.g_buffer\[[0-9]+\]|u_op_packer\.g_lane\[[0-9]+\]|g_[a-z_]+\[[0-9]+\]|u_[a-z0-9_]+)} $name unit]} {
    return $unit
  }
  return ""
}

set unit_by_inst {}
set anchors {}
foreach inst [$block getInsts] {
  set unit [unit_of [plain_name $inst]]
  if {$unit ne ""} {
    dict set unit_by_inst $inst $unit
    lappend anchors [list [plain_name $inst] $inst]
  }
}
foreach entry [lsort -index 0 $anchors] {
  set anchor [lindex $entry 1]
  set unit [dict get $unit_by_inst $anchor]
  set pending [list $anchor]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $unit_by_inst $source]} continue
      dict set unit_by_inst $source $unit
      lappend pending $source
    }
  }
}

set strip_of_unit {}
dict for {strip units} $strip_units {
  foreach unit $units {
    dict set strip_of_unit $unit $strip
  }
}

set cell_area 0.0
set strip_area [dict create S0 0.0 S1 0.0 S2 0.0 S3 0.0 S4 0.0 S5 0.0]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set strip S0
  if {[dict exists $unit_by_inst $inst]} {
    set unit [dict get $unit_by_inst $inst]
    if {[dict exists $strip_of_unit $unit]} {
      set strip [dict get $strip_of_unit $unit]
    }
  }
  dict set strip_area $strip [expr {[dict get $strip_area $strip] + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Utilization counts cells and macros over the core. The scan cells and ties
# are in already; the clock tree and repair add the growth allowance.
set grown_area [expr {$cell_area * $::env(AREA_GROWTH)}]
set core_area  [expr {($grown_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set site_width 0.48
set row_height 3.78
set margin $::env(CORE_MARGIN)
set core_x0 [expr {$site_width * ceil($margin / $site_width)}]
set core_y0 [expr {$row_height * ceil($margin / $row_height)}]

# The die, margins included, is held at the aspect ratio
set aspect $::env(DIE_ASPECT)
set linear [expr {2 * $core_x0 + 2 * $core_y0 * $aspect}]
set die_height [expr {($linear + sqrt($linear * $linear + 4 * $aspect * ($core_area - 4 * $core_x0 * $core_y0))) / (2 * $aspect)}]
set derived_height [expr {$row_height * round(($die_height - 2 * $core_y0) / $row_height)}]
set derived_width  [expr {$site_width * round((($derived_height + 2 * $core_y0) * $aspect - 2 * $core_x0) / $site_width)}]
puts "Floorplan: the area calls for a core of [format %.2f $derived_width] x [format %.2f $derived_height] um"

set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width  [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
set utilization [expr {($grown_area + $macro_area) / ($core_width * $core_height)}]
puts "Floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, [format %.4f [expr {$die_width / $die_height}]]:1,\
  [format %.0f [expr {$die_width * $die_height}]] um2"
puts "Floorplan: utilization [format %.2f [expr {100 * $utilization}]] % expected at the fixed outline"
if {abs($utilization - $::env(CORE_UTILIZATION)) > $::env(UTILIZATION_TOLERANCE)} {
  error "the synthesized area gives [format %.2f [expr {100 * $utilization}]] % utilization at the fixed outline:\
    derive the outline again, then the taps in the sign-off configuration"
}
if {abs($die_width / $die_height - $aspect) > 0.001 * $aspect} {
  error "the die is [format %.4f [expr {$die_width / $die_height}]]:1, not $aspect:1"
}
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' pin grid on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Strip widths
# ----------------------------------------------------------------------------

set macro_by_unit {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_by_unit [unit_of [plain_name $inst]] $inst
  }
}
set column_width [dbu [[[dict get $macro_by_unit g_buffer\[0\]] getMaster] getHeight]]
set pin_halo   $::env(HALO_PIN_EDGE)
set other_halo $::env(HALO_OTHER_EDGE)

# Halos that fall inside each strip, and the gaps between columns back to back
set strip_halo [dict create S0 $other_halo S1 [expr {2 * $pin_halo}] S2 [expr {2 * $pin_halo}] \
  S3 [expr {2 * $pin_halo}] S4 [expr {2 * $pin_halo}] S5 $other_halo]
set back_gap [expr {2 * $other_halo}]
set free_width [expr {$core_width - 8 * $column_width - 3 * $back_gap}]
foreach strip $strips {
  set free_width [expr {$free_width - [dict get $strip_halo $strip]}]
}

# Strips share the free width in proportion to their cell area. The I/O
# strips keep a minimum width for their port logic, and the strips between
# columns one for the escape of two columns of macro pins.
set fixed {}
set strip_width {}
while {1} {
  set spread_width $free_width
  set spread_area 0.0
  foreach strip $strips {
    if {[dict exists $fixed $strip]} {
      set spread_width [expr {$spread_width - [dict get $fixed $strip]}]
    } else {
      set spread_area [expr {$spread_area + [dict get $strip_area $strip]}]
    }
  }
  set again 0
  foreach strip $strips {
    if {[dict exists $fixed $strip]} continue
    set width [expr {$spread_width * [dict get $strip_area $strip] / $spread_area}]
    set least [expr {$strip in {S0 S5} ? $::env(IO_STRIP_MIN_WIDTH) : $::env(MACRO_STRIP_MIN_WIDTH)}]
    if {$width < $least} {
      dict set fixed $strip $least
      set again 1
    }
    dict set strip_width $strip $width
  }
  if {!$again} break
}
dict for {strip width} $fixed {
  dict set strip_width $strip $width
}
foreach strip $strips {
  dict set strip_width $strip [expr {[dict get $strip_width $strip] + [dict get $strip_halo $strip]}]
}

puts "Floorplan: cell area [format %.0f $cell_area] um2, grown [format %.0f $grown_area], macros [format %.0f $macro_area]"
puts "Floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.3f [expr {$core_width * $core_height / 1e6}]] mm2"
foreach strip $strips {
  puts "Floorplan: $strip width [format %7.2f [dict get $strip_width $strip]] um, cells [format %8.0f [dict get $strip_area $strip]] um2"
}

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------

# Rotated by 90 degrees the pins, on the macro's long edge, face east (R90)
# or west (R270). The south macro sits on the south clearance and the north
# macro under the north one.
set clearance $::env(MACRO_END_CLEARANCE)
set x [expr {$core_x0 + [dict get $strip_width S0]}]
set previous_side ""
foreach column $columns {
  lassign $column south north side strip
  if {$previous_side eq "west" && $side eq "east"} {
    set x [expr {$x + $back_gap}]
  }
  set x [expr {$site_width * ceil($x / $site_width)}]
  set orient [expr {$side eq "east" ? "R90" : "R270"}]
  foreach unit [list $south $north] end {south north} {
    set inst [dict get $macro_by_unit $unit]
    set height [dbu [[$inst getMaster] getWidth]]
    if {$end eq "south"} {
      set y [expr {$core_y0 + $clearance}]
    } else {
      set y [expr {$core_y1 - $clearance - $height}]
    }
    set y [expr {0.42 * ceil($y / 0.42)}]
    if {$end eq "north" && $y + $height > $core_y1 - $clearance} {
      set y [expr {$y - 0.42}]
    }
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
  }
  set x [expr {$x + $column_width}]
  if {$side eq "east"} {
    set x [expr {$x + [dict get $strip_width $strip]}]
  }
  set previous_side $side
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Rows are cut under every macro with the smaller halo, and a placement
# blockage widens it on the pin edge.
cut_rows -halo_width_x $other_halo -halo_width_y $other_halo
set extra [expr {$pin_halo - $other_halo}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [dbu [$box xMin]]
  set y0 [dbu [$box yMin]]
  set x1 [dbu [$box xMax]]
  set y1 [dbu [$box yMax]]
  if {[$inst getOrient] eq "R90"} {
    create_blockage -region [list [expr {$x1 + $other_halo}] [expr {$y0 - $other_halo}] [expr {$x1 + $pin_halo}] [expr {$y1 + $other_halo}]]
  } else {
    create_blockage -region [list [expr {$x0 - $pin_halo}] [expr {$y0 - $other_halo}] [expr {$x0 - $other_halo}] [expr {$y1 + $other_halo}]]
  }
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

proc fence {name x0 y0 x1 y1 members} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Fence $name: [llength $members] cells in [format %.1f [expr {$x1 - $x0}]] x [format %.1f [expr {$y1 - $y0}]] um"
}

# A macro's read capture registers, the loads of its data outputs, are
# placed in the rows facing their own pins, in a band beside the pin edge
# within 60 um of the pins, and fixed there. Left free, the placer pulled
# them towards their readers across the next column.
set band $::env(CAPTURE_BAND)
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set east [expr {[$inst getOrient] eq "R90"}]
  set box [$inst getBBox]
  set edge [expr {$east ? [dbu [$box xMax]] + $pin_halo : [dbu [$box xMin]] - $pin_halo}]
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_y [dbu [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [list $pin_y [$load getInst]]
      }
    }
  }
  set used {}
  foreach entry [lsort -real -index 0 $loads] {
    lassign $entry pin_y flop
    set width [dbu [[$flop getMaster] getWidth]]
    set row [expr {int(round(($pin_y - $core_y0) / $row_height - 0.5))}]
    foreach step {0 1 -1 2 -2 3 -3} {
      set candidate [expr {$row + $step}]
      set slot [expr {[dict exists $used $candidate] ? [dict get $used $candidate] : 0}]
      if {($slot + 1) * $width <= $band} break
    }
    dict set used $candidate [expr {$slot + 1}]
    set y [expr {$core_y0 + $candidate * $row_height}]
    set x [expr {$east ? $edge + $slot * $width : $edge - ($slot + 1) * $width}]
    set x [expr {$core_x0 + $site_width * ($east ? ceil(($x - $core_x0) / $site_width) : floor(($x - $core_x0) / $site_width))}]
    $flop setOrient [dict get $row_orient [um $y]]
    $flop setLocation [um $x] [um $y]
    $flop setPlacementStatus FIRM
  }
  puts "Captures of [plain_name $inst]: [llength $loads] registers beside the pins"
}

# Each decoder keeps to the strip between the capture bands of the two
# columns that hold its window banks, clear of the end channels where the
# south pins' buffers sit. Left free, the decoders split by halves across
# strips S3 and S4, and their recursions crossed columns.
foreach decoder {0 1} strip {S3 S4} {
  set west_macro [dict get $macro_by_unit [lindex [lsearch -index 3 -inline -all $columns $strip] 0 0]]
  set east_macro [dict get $macro_by_unit [lindex [lsearch -index 3 -inline -all $columns $strip] 1 0]]
  set x0 [expr {[dbu [[$west_macro getBBox] xMax]] + $pin_halo + $band}]
  set x1 [expr {[dbu [[$east_macro getBBox] xMin]] - $pin_halo - $band}]
  set members {}
  dict for {inst unit} $unit_by_inst {
    if {$unit eq "g_decoder\[$decoder\]"} {
      lappend members $inst
    }
  }
  fence "decoder_$decoder" $x0 [expr {$core_y0 + $clearance}] $x1 [expr {$core_y1 - $clearance}] $members
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pitch $::env(PIN_PITCH)
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set die_x1 [expr {$core_x1 + $core_x0}]

proc bits {name low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc place_edge {names edge layer start pitch} {
  global die_x1
  set position $start
  foreach name $names {
    set position [expr {$pitch * round($position / $pitch)}]
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {1.0 0.3} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $die_x1 $position] -pin_size {1.0 0.3} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.3 1.0} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# West, south to north: feedback lane 0, input stream, clock and reset at
# mid-height, feedback lane 1
set west [concat [bits fb_data 0 22] {fb_valid[0]} {in_ready in_valid} [bits in_data 0 15] \
  {clk rst_n} [bits in_data 16 31] {fb_valid[1]} [bits fb_data 23 45]]
set clock_index [lsearch $west clk]
place_edge $west west $::env(PIN_LAYER_WEST_EAST) [expr {$middle_y - $clock_index * $pitch}] $pitch

# East, south to north: byte lanes 0 to 3, with lanes 0 and 1 below mid-height.
# The first pin is rounded up to the pitch, so lane 2 cannot round down
# below the middle.
set east {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend east "out_valid\[$lane\]" "out_first\[$lane\]"
  set east [concat $east [bits out_data [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
}
set east_start [expr {$pitch * ceil(($middle_y - [llength $east] / 2 * $pitch) / $pitch)}]
place_edge $east east $::env(PIN_LAYER_WEST_EAST) $east_start $pitch

# South, west to east around the centre: scan inputs, TAP, scan outputs
set south [concat [bits scan_in 0 7] {scan_en test_mode trst_n tck tms tdi tdo} [bits scan_out 0 7]]
set south_start [expr {$middle_x - [llength $south] / 2 * $pitch}]
place_edge $south south $::env(PIN_LAYER_SOUTH) $south_start $pitch

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

write_db $build/2_floorplan.odb
