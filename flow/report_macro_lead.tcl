# ============================================================================
# report_macro_lead.tcl  Macro clock lead over the registers, one corner
# ============================================================================

# One corner per session: with two corners loaded, a clock's latency mixes
# them.
set_thread_count $::env(THREADS)
set corner $::env(LEAD_CORNER)
if {$corner eq "slow"} {
  read_liberty $::env(CELL_SLOW_LIB)
  set macro_libs $::env(MACRO_SLOW_LIBS)
} else {
  read_liberty $::env(CELL_FAST_LIB)
  set macro_libs $::env(MACRO_FAST_LIBS)
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(LEAD_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
# The flow's procedures without its libraries, which load.tcl reads for the
# slow corner alone
set channel [open flow/load.tcl]
set text [read $channel]
close $channel
foreach name {set_parasitics plain_name} {
  set start [string first "\nproc $name " $text]
  if {$start < 0} {
    error "load.tcl has no procedure $name"
  }
  set body ""
  foreach line [split [string range $text [expr {$start + 1}] end] "\n"] {
    append body $line "\n"
    if {[info complete $body]} break
  }
  eval $body
}
if {[info exists ::env(LEAD_SPEF)] && $::env(LEAD_SPEF) ne ""} {
  read_spef $::env(LEAD_SPEF)
} else {
  set_parasitics
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Register clock arrivals on the core clock
set total 0.0
set count 0
foreach pin [sta::all_registers -clock clk -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  error "no register clock pins on clk"
}
set mean [expr {$total / $count}]

# Macros: clock arrival, lead, and the worst slacks into their inputs
puts [format "Corner %s: %d register clock pins, mean arrival %.3f ns" $corner $count $mean]
puts [format "%-28s %9s %7s %9s %9s" Macro Arrival Lead Hold Setup]
set leads {}
set worst_hold 1e9
set worst_setup 1e9
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain_name $inst]
  set escaped [string map {[ \\[ ] \\]} $name]
  set arrival [get_property [get_pins $escaped/A_CLK] arrival_max_rise]
  set lead [expr {$mean - $arrival}]
  lappend leads $lead
  set inputs {}
  foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM*} {
    foreach pin [get_pins -quiet $escaped/$pattern] {
      lappend inputs $pin
    }
  }
  set hold 1e9
  set setup 1e9
  foreach pin $inputs {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  set worst_hold [expr {min($worst_hold, $hold)}]
  set worst_setup [expr {min($worst_setup, $setup)}]
  puts [format "%-28s %9.3f %7.3f %9.3f %9.3f" $name $arrival $lead $hold $setup]
}
puts [format "Corner %s: lead %.3f to %.3f ns, worst hold into macro inputs %.3f ns, worst setup %.3f ns" \
  $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $worst_hold $worst_setup]
