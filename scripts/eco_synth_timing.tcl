# ============================================================================
# eco_synth_timing.tcl  Changed paths of the synthesized patch, slow corner
# ============================================================================

foreach lib [concat $::env(CELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(ECO_SDC)

# Endpoints: the D pins of the changed and new registers
set endpoints {}
set channel [open $::env(ECO_CONES)]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "register"} {
    lappend endpoints [get_pins -quiet "[lindex $fields 1]/D"]
  }
}
close $channel
puts "Changed and new registers: [llength $endpoints]"

report_checks -path_delay max -to $endpoints -group_path_count 10 -format end
report_checks -path_delay max -to $endpoints -fields {fanout} -digits 3
