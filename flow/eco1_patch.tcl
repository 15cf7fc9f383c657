# ============================================================================
# eco1_patch.tcl  Weight patch on release 1.0's final database
# ============================================================================

source flow/load.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) == 1}]

# Database names escape the brackets of flat RTL names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Cones of the patched netlist
# ----------------------------------------------------------------------------

set registers {}
set cells {}
set inputs {}
set outputs {}
set clocks {}
set taps {}
set channel [open $::env(ECO_CONES)]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    register { dict set registers [lindex $fields 1] [lrange $fields 2 3] }
    cell     { dict set cells [lindex $fields 1] [lindex $fields 2] }
    input    { dict lappend inputs [lindex $fields 1] [lrange $fields 2 3] }
    output   { dict set outputs [lindex $fields 1] [lrange $fields 2 3] }
    drives   { dict set outputs [lindex $fields 1] [lrange $fields 2 3] }
    clock    { dict set clocks [lindex $fields 1] [lindex $fields 2] }
    tap      { dict lappend taps [lindex $fields 1] [lindex $fields 2] }
    default  { error "ECO: unknown line in $::env(ECO_CONES): $line" }
  }
}
close $channel

set new_registers {}
set changed_registers {}
dict for {name entry} $registers {
  if {[lindex $entry 0] eq "new"} {
    lappend new_registers $name
  } else {
    lappend changed_registers $name
  }
}
puts "ECO: [llength $new_registers] new and [llength $changed_registers] changed registers, [dict size $cells] cone cells"

# ----------------------------------------------------------------------------
# Logic that the new cones replace
# ----------------------------------------------------------------------------

# The D pins of the changed registers leave their old cones. A gate whose
# outputs then drive nothing is removed, and so on up its fan-in. Antenna
# diodes are not loads, and go with their net's driver.
set cut {}
foreach name $changed_registers {
  dict set cut [[find_inst $name] findITerm D] 1
}

proc is_diode {inst} {
  return [string match sg13g2_antennanp* [[$inst getMaster] getName]]
}

# A released gate whose output a new cone reads stays, even where the old
# cones were its only loads
set reused {}
dict for {name entries} $inputs {
  foreach entry $entries {
    lassign [lindex $entry 1] kind source
    if {$kind eq "start"} {
      dict set reused $source 1
    }
  }
}

proc is_removable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_*df* $name] || [string match sg13g2_*lgcp* $name]} {
    return 0
  }
  if {[dict exists $::reused [plain_name $inst]]} {
    return 0
  }
  return 1
}

set removed {}
proc has_loads {net} {
  global cut removed
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $cut $iterm]} continue
    set inst [$iterm getInst]
    if {[is_diode $inst] || [dict exists $removed $inst]} continue
    return 1
  }
  return 0
}

set work {}
dict for {iterm flag} $cut {
  lappend work [$iterm getNet]
}
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [has_loads $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_diode $inst]} {
      dict set removed $inst 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $removed $inst] || ![is_removable $inst]} continue
  dict set removed $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend work [$iterm getNet]
    }
  }
}

set names {}
dict for {inst flag} $removed {
  lappend names [plain_name $inst]
}
set channel [open $::env(ECO_REMOVED) w]
puts $channel [join [lsort $names] "\n"]
close $channel
puts "ECO: [dict size $removed] cells of the old cones to remove, listed in $::env(ECO_REMOVED)"
if {$dry_run} {
  exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Every net whose pins change is routed again
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched $net 1
  }
}

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
global_route -start_incremental

dict for {iterm flag} $cut {
  touch [$iterm getNet]
  $iterm disconnect
}
dict for {inst flag} $removed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# New registers are scan flip-flops from the start
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set db [ord::get_db]
set new_insts {}
foreach name $new_registers {
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: cannot create register $name"
  }
  dict set new_insts $name $inst
}
dict for {name master_name} $cells {
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master [db_name eco1$name]]
  if {$inst eq "NULL"} {
    error "ECO: cannot create cell eco1$name"
  }
  dict set new_insts $name $inst
}

# Output nets of the new cells
set new_nets {}
dict for {name entry} $outputs {
  lassign $entry pin net_name
  if {[dict exists $new_nets $net_name]} {
    error "ECO: net $net_name has two drivers"
  }
  if {[dict exists $registers $name]} {
    set net [odb::dbNet_create $block [db_name $net_name]]
  } else {
    set net [odb::dbNet_create $block [db_name eco1$net_name]]
  }
  if {$net eq "NULL"} {
    error "ECO: cannot create net $net_name"
  }
  [[dict get $new_insts $name] findITerm $pin] connect $net
  dict set new_nets $net_name $net
  touch $net
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Cells start where their neighbours pull them: the registers and gates of
# the start database that their cones read or feed stay where they are, and
# every new cell moves to the mean place of its neighbours, in a few dozen
# rounds.
set anchors {}
set neighbours {}
proc link {a b} {
  global neighbours
  dict lappend neighbours $a $b
  dict lappend neighbours $b $a
}

proc source_key {key} {
  lassign $key kind name pin
  switch $kind {
    start { return [list anchor [center [find_inst $name]]] }
    new   { return [list cell $name] }
    cone  { return [list cell [dict get $::cone_driver $name]] }
    default { return {} }
  }
}

set cone_driver {}
dict for {name entry} $outputs {
  dict set cone_driver [lindex $entry 1] $name
}

dict for {name entries} $inputs {
  if {![dict exists $new_insts $name]} continue
  foreach entry $entries {
    lassign $entry pin key
    set source [source_key $key]
    if {$source eq ""} continue
    if {[lindex $source 0] eq "anchor"} {
      dict lappend anchors $name [lindex $source 1]
    } else {
      link $name [lindex $source 1]
    }
  }
}
foreach name $changed_registers {
  set place [center [find_inst $name]]
  foreach entry [dict get $inputs $name] {
    lassign $entry pin key
    set source [source_key $key]
    if {[lindex $source 0] eq "cell"} {
      dict lappend anchors [lindex $source 1] $place
    }
  }
}

set places {}
dict for {name inst} $new_insts {
  if {[dict exists $anchors $name]} {
    set points [dict get $anchors $name]
  } else {
    set points [list [list [expr {[[$block getCoreArea] xMax] / 2}] [expr {[[$block getCoreArea] yMax] / 2}]]]
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  dict for {name place} $places {
    set points {}
    if {[dict exists $anchors $name]} {
      set points [dict get $anchors $name]
    }
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        lappend points [dict get $places $other]
      }
    }
    if {[llength $points] == 0} {
      dict set next $name $place
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
  }
  set places $next
}

# Legalized with every start cell locked, so that only new cells move
set start_status {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set start_status $inst $status
    $inst setPlacementStatus LOCKED
  }
}
dict for {name inst} $new_insts {
  lassign [dict get $places $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}
set moved 0
dict for {name inst} $new_insts {
  set moved [expr {$moved + [distance [center $inst] [dict get $places $name]]}]
}
puts [format "ECO: %d new cells legalized, mean move %.1f um" [dict size $new_insts] \
  [expr {[dbu $moved] / max(1, [dict size $new_insts])}]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# A shared net joins at the nearest register pin that carries it
proc nearest_tap {net_name place} {
  set best NULL
  set best_distance 0
  foreach tap [dict get $::taps $net_name] {
    regexp {^(.*)/([^/]+)$} $tap -> inst_name pin
    set iterm [[find_inst $inst_name] findITerm $pin]
    set length [distance [center [$iterm getInst]] $place]
    if {$best eq "NULL" || $length < $best_distance} {
      set best [$iterm getNet]
      set best_distance $length
    }
  }
  return $best
}

proc key_net {key place} {
  lassign $key kind name pin
  switch $kind {
    start {
      set net [[find_inst $name] findITerm $pin]
      set net [$net getNet]
    }
    new     { set net [dict get $::new_nets [lindex [dict get $::outputs $name] 1]] }
    cone    { set net [dict get $::new_nets $name] }
    port    { set net [[[ord::get_db_block] findBTerm $name] getNet] }
    net     { set net [nearest_tap $name $place] }
    default { error "ECO: unknown source $key" }
  }
  if {$net eq "NULL"} {
    error "ECO: source $key has no net"
  }
  return $net
}

dict for {name entries} $inputs {
  if {[dict exists $new_insts $name]} {
    set inst [dict get $new_insts $name]
  } else {
    set inst [find_inst $name]
  }
  foreach entry $entries {
    lassign $entry pin key
    set net [key_net $key [center $inst]]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A new register joins a leaf net of its own clock root near it, within the
# fanout limit of 8. A leaf drives only register clock pins and reaches its
# root through buffers alone, so no gated branch of another unit and no net
# of the early macro clocks qualifies. Where the near leaves are full, the
# nearest leaf's driver gets a twin on the same input net, which has the
# same delay, and the twin drives the new registers around it.
set fanout_limit 8
set leaf_reach [um 100]

proc clock_root {net} {
  set seen 0
  while {[incr seen] < 64} {
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return "gate [plain_name $inst] [[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Leaves and the middle of their loads
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set leaf 1
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [center $inst] load_x load_y
    incr x $load_x
    incr y $load_y
    incr loads
  }
  if {$leaf && $loads > 0} {
    lappend leaves [list $net [list [expr {$x / $loads}] [expr {$y / $loads}]] [clock_root $net]]
  }
}
puts "ECO: [llength $leaves] clock leaves"

set twins 0
set twin_insts {}
foreach name $new_registers {
  set inst [dict get $new_insts $name]
  set root [dict get $clocks $name]
  set place [center $inst]
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf net middle leaf_root
    if {$leaf_root eq $root} {
      lappend candidates [list [distance $middle $place] $net]
    }
  }
  if {[llength $candidates] == 0} {
    error "ECO: no clock leaf of $root for $name"
  }
  set candidates [lsort -integer -index 0 $candidates]
  set chosen NULL
  foreach candidate $candidates {
    lassign $candidate length net
    if {$length > $leaf_reach} break
    if {[load_count $net] < $fanout_limit} {
      set chosen $net
      break
    }
  }
  if {$chosen eq "NULL"} {
    foreach candidate $candidates {
      lassign $candidate length net
      set driver [[$net getFirstOutput] getInst]
      set parent [[$driver findITerm A] getNet]
      if {[load_count $parent] >= $fanout_limit} continue
      set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_eco1_$twins"]
      set chosen [odb::dbNet_create $block "[$net getName]_eco1_$twins"]
      dict set twin_insts $twin 1
      $chosen setSigType CLOCK
      [$twin findITerm A] connect $parent
      [$twin findITerm X] connect $chosen
      $twin setLocation [lindex $place 0] [lindex $place 1]
      $twin setPlacementStatus PLACED
      dict set new_insts [plain_name $twin] $twin
      lappend leaves [list $chosen $place $root]
      touch $parent
      incr twins
      puts [format "ECO: twin of %s on %s for the new registers near %.1f %.1f" [plain_name $driver] \
        [plain_name $parent] [dbu [lindex $place 0]] [dbu [lindex $place 1]]]
      break
    }
  }
  if {$chosen eq "NULL"} {
    error "ECO: no clock leaf of $root can take $name"
  }
  [$inst findITerm CLK] connect $chosen
  touch $chosen
  puts [format "ECO: %s on %s (%s), %d loads" $name [plain_name $chosen] $root [load_count $chosen]]
}

# Twins are legalized like the other new cells
if {$twins > 0} {
  set start_status {}
  foreach other [$block getInsts] {
    set status [$other getPlacementStatus]
    if {$status in {PLACED FIRM} && ![dict exists $twin_insts $other]} {
      dict set start_status $other $status
      $other setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {other status} $start_status {
    $other setPlacementStatus $status
  }
}
puts "ECO: $twins clock buffer twins added"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The next scan input on a net, through the hold buffers of the chain
proc next_scan_pin {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $iterm
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend further [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set nets $further
  }
  return NULL
}

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[set pin [next_scan_pin $net]] ne "NULL"} {
    lappend members [$pin getInst]
    set net [[[$pin getInst] findITerm Q] getNet]
  }
  if {[llength $members] == 0} {
    error "ECO: scan_in\[$chain\] reaches no scan flip-flop"
  }
  lappend chains $members
}
if {[llength $chains] == 0} {
  error "ECO: no scan chain found"
}
set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "ECO: scan chains before: $lengths"

# The new registers fill the shortest chains first, and each joins its
# chain after the nearest member that is not the last
set quota [lrepeat [llength $chains] 0]
foreach name $new_registers {
  set shortest 0
  for {set chain 1} {$chain < [llength $chains]} {incr chain} {
    if {[lindex $lengths $chain] + [lindex $quota $chain] < [lindex $lengths $shortest] + [lindex $quota $shortest]} {
      set shortest $chain
    }
  }
  lset quota $shortest [expr {[lindex $quota $shortest] + 1}]
}

set pairs {}
foreach name $new_registers {
  set place [center [dict get $new_insts $name]]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set best_distance -1
    foreach member [lrange $members 0 end-1] {
      set length [distance [center $member] $place]
      if {$best_distance < 0 || $length < $best_distance} {
        set best_distance $length
      }
    }
    lappend pairs [list $best_distance $name $chain]
  }
}
set assigned {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length name chain
  if {[dict exists $assigned $name] || [lindex $quota $chain] == 0} continue
  dict set assigned $name $chain
  lset quota $chain [expr {[lindex $quota $chain] - 1}]
}

foreach name $new_registers {
  set inst [dict get $new_insts $name]
  set chain [dict get $assigned $name]
  set members [lindex $chains $chain]
  set place [center $inst]
  set best NULL
  set best_distance 0
  foreach member [lrange $members 0 end-1] {
    set length [distance [center $member] $place]
    if {$best eq "NULL" || $length < $best_distance} {
      set best $member
      set best_distance $length
    }
  }
  set after [lsearch -exact $members $best]
  set next [lindex $members [expr {$after + 1}]]
  set next_pin [$next findITerm SCD]
  set link [$next_pin getNet]
  $next_pin disconnect
  $next_pin connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $link
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  foreach net [list $link [[$inst findITerm Q] getNet] [[$best findITerm SCE] getNet]] {
    touch $net
  }
  lset chains $chain [linsert $members [expr {$after + 1}] $inst]
  puts [format "ECO: %s joins chain %d after %s, %.1f um away" $name $chain [plain_name $best] [dbu $best_distance]]
}
set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "ECO: scan chains after: $lengths"
global_connect

# Nets of the removed gates that connect nothing now
set dropped 0
foreach net [dict keys $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "ECO: $dropped nets without pins removed"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
set channel [open $::env(ECO_NETS) w]
foreach net [dict keys $touched] {
  puts $channel [plain_name $net]
}
close $channel
global_route -end_incremental

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
proc route_changed {} {
  detailed_route -output_drc $::build/reports/eco1_patch_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

route_changed

# Diodes beside the gates of nets over the antenna rules, and the changed
# nets routed again, for at most three rounds
set antenna_round 0
while {[set violations [check_antennas]] > 0 && $antenna_round < 3} {
  puts "ECO: antenna round [incr antenna_round], $violations nets"
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 30 -diode_only
  route_changed
}
check_antennas -report_file $build/reports/eco1_patch_antenna.rpt

# Cells of the patch, which later repair may resize and move
set channel [open $::env(ECO_NEW_CELLS) w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    puts $channel [plain_name $inst]
  }
}
close $channel

write_db $::env(ECO_OUTPUT)
