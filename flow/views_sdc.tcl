# ============================================================================
# views_sdc.tcl  Integration constraints of one mode on the final netlist
# ============================================================================

set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_MODE_SDC)
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

foreach lib [concat $::env(CELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN)

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# A name that matches nothing is only a warning, so everything the
# constraints and check_setup print is caught and every line counts.
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
if {!$read_error} {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set text [sta::redirect_string_end]
if {$read_error} {
  fail "$mode: $sdc cannot be read: $message"
}
foreach line [split $text \n] {
  if {[string trim $line] ne ""} {
    fail "$mode: $line"
  }
}

# ----------------------------------------------------------------------------
# Same constraints as sign-off timed
# ----------------------------------------------------------------------------

# Both sets are written by write_sdc and compared statement by statement,
# so the file reads as the sign-off run's slow corner of the mode read it.
proc statements {path} {
  set found {}
  set statement ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[string index $line end] eq "\\"} {
      append statement [string range $line 0 end-1]
      continue
    }
    append statement $line
    regsub -all {\s+} [string trim $statement] " " statement
    if {$statement ne "current_design $::env(DESIGN)"} {
      lappend found $statement
    }
    set statement ""
  }
  close $channel
  return [lsort -unique $found]
}

set signed [glob -nocomplain $::env(VIEWS_SIGNOFF)/timing/$mode/slow*/effective.sdc]
if {[llength $signed] != 1} {
  fail "$mode: no single slow-corner effective.sdc in $::env(VIEWS_SIGNOFF)/timing/$mode"
} elseif {!$read_error} {
  # Sign-off writes its loads in fF
  set_cmd_units -time ns -capacitance fF
  write_sdc -no_timestamp -digits 6 $::env(VIEWS_MODE_WRITTEN)
  set ours [statements $::env(VIEWS_MODE_WRITTEN)]
  set theirs [statements [lindex $signed 0]]
  set missing [lmap item $theirs {expr {$item in $ours ? [continue] : $item}}]
  set extra [lmap item $ours {expr {$item in $theirs ? [continue] : $item}}]
  foreach item [lrange $missing 0 9] {
    fail "$mode: sign-off timed, $sdc lacks: $item"
  }
  foreach item [lrange $extra 0 9] {
    fail "$mode: $sdc adds: $item"
  }
  puts "$mode: [llength $ours] statements, [llength $missing] missing and [llength $extra] more than sign-off's [lindex $signed 0]"
}

if {[llength $failures]} {
  puts "FAIL: $mode, [llength $failures] findings on $sdc"
  exit 1
}
puts "PASS: $mode, $sdc reads on $::env(VIEWS_NETLIST) without a warning and matches sign-off's constraints"
