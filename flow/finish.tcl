# ============================================================================
# finish.tcl  Final database, DEF and netlist
# ============================================================================

source flow/load.tcl
read_db $::env(FINISH_INPUT)
global_connect
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# Every stage before keeps a register under its unit's name, by which the
# floorplan sizes the strips. The final netlist names it after its output
# net in the flat RTL, so that the comparison with the RTL pairs them.
set renamed 0
set channel [open $::env(REGISTER_NAMES)]
while {[gets $channel line] >= 0} {
  lassign $line old new
  set old [string map {[ \\[ ] \\]} $old]
  set new [string map {[ \\[ ] \\]} $new]
  set inst [$block findInst $old]
  if {$inst eq "NULL"} {
    error "register $old is not in the database"
  }
  if {![$inst rename $new]} {
    error "register $old cannot take the name $new"
  }
  incr renamed
}
close $channel
puts "Registers renamed: $renamed"

write_db $::env(FINISH_OUTPUT)
write_def [file rootname $::env(FINISH_OUTPUT)].def
write_verilog -remove_cells $::env(FILL_CELLS) [file rootname $::env(FINISH_OUTPUT)].v
