# ============================================================================
# detail_place.tcl  Port buffers, electrical repair and legal placement
# ============================================================================

source flow/load.tcl
read_db $build/5_scan.odb
read_sdc $::env(SDC_FLOW)
set_parasitics
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# buffer_ports passes over inputs under case analysis, so those get theirs
# here. The clocks get theirs from the tree.
foreach name {test_mode scan_en} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [$first getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name input_$name
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Setup repair on the placement's wire estimate. Hold waits for the tree.
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# ----------------------------------------------------------------------------
# Macro tie cells
# ----------------------------------------------------------------------------

# Each constant macro pin has a tie cell of its own. Global placement left
# them 200 to 700 um from their pins (run route-5: 1,680 ties, about 0.8 m
# of wire, and one bit-mask net over the Metal2 antenna ratio), so each is
# put in the row of its pin, just outside the pin-edge halo, and the
# legalizer below finds it a free site nearby.
set pin_halo $::env(HALO_PIN_EDGE)
set core [$block getCoreArea]
set core_y0 [dbu [$core yMin]]
set row_height 3.78
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set moved 0
set longest 0.0
foreach inst [$block getInsts] {
  if {[lsearch -exact {sg13g2_tiehi sg13g2_tielo} [[$inst getMaster] getName]] < 0} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} continue
  set pin [lindex $loads 0]
  set macro [$pin getInst]
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pin_box [$pin getBBox]
  set pin_x [dbu [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [dbu [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set x0 [dbu [$box xMin]]
  set x1 [dbu [$box xMax]]
  set width [dbu [[$inst getMaster] getWidth]]
  if {abs($pin_x - $x1) < abs($pin_x - $x0)} {
    set x [expr {$x1 + $pin_halo}]
  } else {
    set x [expr {$x0 - $pin_halo - $width}]
  }
  set x [expr {0.48 * round($x / 0.48)}]
  set y [expr {$core_y0 + $row_height * floor(($pin_y - $core_y0) / $row_height)}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {abs([dbu $old_x] - $x) + abs([dbu $old_y] - $y)}]
  set longest [expr {max($longest, $distance)}]
  $inst setOrient [dict get $row_orient [um $y]]
  $inst setLocation [um $x] [um $y]
  incr moved
}
puts "Macro ties: $moved moved beside their pins, the farthest by [format %.1f $longest] um"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Cells that repair added inside a decoder's fence join its group. The
# legalizer keeps every other cell out of a fence, and the fences are too
# wide to push them out.
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "Fence [$region getName]: $joined cells joined"
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/6_dplace.odb
write_def $build/6_dplace.def
