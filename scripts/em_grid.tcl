# ============================================================================
# em_grid.tcl  Supply network of one net as a SPICE deck, for check_em_grid.py
# ============================================================================
#
# Environment: EM_DB (a .odb), or EM_DEF with EM_LEFS; EM_NET; EM_VOLTS;
# EM_POWER (per-instance power, the sign-off run's instances.tsv);
# EM_SOURCES ("LAYER x0 y0 x1 y1" in um, separated by ';'); EM_BLOCKS (a file
# to list the hard macros in, whose pins are joined inside); EM_OHMS (layer
# and resistance pairs, per square or per cut, from the technology LEF,
# since a database can carry other values); EM_SPICE.
#
# OpenROAD's grid model (PSM) gives every cell pin a node of its own, joined
# by 1 mOhm to each rectangle of the pin. write_pg_spice writes that network,
# the cells' currents and the sources; check_em_grid.py takes the standard
# cells' 1 mOhm joints out before it solves the deck.

if {[catch {

if {[info exists ::env(EM_DEF)]} {
  foreach lef $::env(EM_LEFS) {
    read_lef $lef
  }
  read_def $::env(EM_DEF)
} else {
  read_db $::env(EM_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(EM_NET)]
if {$net eq "NULL"} {
  error "the layout has no net $::env(EM_NET)"
}

foreach {name ohms} $::env(EM_OHMS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "layer $name does not exist"
  }
  $layer setResistance $ohms
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::env(EM_VOLTS)
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Power of each instance; every instance gets a value, zero where the table
# has none, since write_pg_spice stops at a pin without a current.
set power [dict create]
set file [open $::env(EM_POWER)]
set header [split [gets $file] \t]
if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
  error "$::env(EM_POWER) has an unknown header: $header"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != [llength $header] || ![string is double -strict [lindex $fields end]]} {
    error "$::env(EM_POWER) has a line that cannot be read: $line"
  }
  dict set power [lindex $fields 0] [lindex $fields end]
}
close $file
set matched 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set watts 0.0
  if {[dict exists $power $name]} {
    set watts [dict get $power $name]
    incr matched
  }
  set total [expr {$total + $watts}]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
if {$matched != [dict size $power]} {
  error "[expr {[dict size $power] - $matched}] instances of the power table are not in the layout"
}
puts "EM: $matched instances with power, [format %.6f $total] W"

# Hard macros, whose supply pins their own grid joins inside
set file [open $::env(EM_BLOCKS) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $file [string map {\\ {}} [$inst getName]]
  }
}
close $file

# The sources are the supply taps: the net's pins become plain wires
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net em_source]
}
set pin [odb::dbBPin_create $port]
foreach source [split $::env(EM_SOURCES) ";"] {
  lassign $source layer x0 y0 x1 y1
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "source layer $layer does not exist"
  }
  odb::dbBox_create $pin $tech_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(EM_NET)
write_pg_spice -net $::env(EM_NET) $::env(EM_SPICE)

} error]} {
  puts "Error: $error"
  exit 1
}
puts "EM GRID WRITTEN"
