# ============================================================================
# macro_pin_report.tcl  Macro input pins against their drivers and ties
# ============================================================================

read_db $::env(REPORT_DB)
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ----------------------------------------------------------------------------
# Distances by orientation and driver kind
# ----------------------------------------------------------------------------

# The placer's view of a fixed macro's pin: the pin's offset from the
# rotated instance's centre, added to the lower-left corner plus half the
# unrotated master's size.
set groups {}
foreach macro [$block getInsts] {
  set master [$macro getMaster]
  if {![$master isBlock]} continue
  set orient [$macro getOrient]
  set box [$macro getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    set seen_x [expr {[$box xMin] + [$master getWidth] / 2.0 + $pin_x - $centre_x}]
    set seen_y [expr {[$box yMin] + [$master getHeight] / 2.0 + $pin_y - $centre_y}]
    set cell_box [[$driver getInst] getBBox]
    set cell_x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
    set cell_y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
    set kind [expr {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] ? "tie" : "logic"}]
    set to_pin [microns [expr {abs($cell_x - $pin_x) + abs($cell_y - $pin_y)}]]
    set to_seen [microns [expr {abs($cell_x - $seen_x) + abs($cell_y - $seen_y)}]]
    set shift [microns [expr {abs($seen_x - $pin_x) + abs($seen_y - $pin_y)}]]
    dict lappend groups "$orient $kind" [list $to_pin $to_seen $shift]
  }
}

puts [format "%-6s %-6s %6s %12s %12s %12s %12s" Orient Driver Pins "Median pin" "Max pin" "Median seen" "Pin shift"]
foreach key [lsort [dict keys $groups]] {
  lassign $key orient kind
  set entries [dict get $groups $key]
  set to_pin {}
  set to_seen {}
  set shift {}
  foreach entry $entries {
    lassign $entry a b c
    lappend to_pin $a
    lappend to_seen $b
    lappend shift $c
  }
  puts [format "%-6s %-6s %6d %12.1f %12.1f %12.1f %12.1f" $orient $kind [llength $entries] \
    [median $to_pin] [lindex [lsort -real $to_pin] end] [median $to_seen] [median $shift]]
}
