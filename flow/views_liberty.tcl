# ============================================================================
# views_liberty.tcl  Liberty timing model of one corner
# ============================================================================

# Each corner runs in a session of its own with only its libraries. With
# both corners loaded the fast model took the slow clock-to-output, which
# hides hold misses at the chip level.
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# A name that matches nothing is only a warning, so every line counts
utl::redirectStringBegin
read_sdc $::env(VIEWS_MODEL_SDC)
set text [string trim [utl::redirectStringEnd]]
if {$text ne ""} {
  error "$::env(VIEWS_MODEL_SDC) reads with warnings: $text"
}
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# Every loaded net must carry its extracted wires. Drivers without a load,
# the tree's dummy loads and the reserved input bit, have none.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::redirectStringEnd]
set block [ord::get_db_block]
set part ""
set bare 0
set loaded {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count part]} {
    continue
  }
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq ""} continue
  if {$part eq ""} {
    error "cannot read the parasitic annotation report: $line"
  }
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    error "the parasitic annotation report names $name, which the database lacks"
  }
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr bare
    continue
  }
  lappend loaded "$name ($part)"
}
if {$part eq ""} {
  error "cannot read the parasitic annotation report"
}
puts "Parasitics: [llength $loaded] loaded drivers without them, $bare drivers without a load"
if {[llength $loaded]} {
  error "[llength $loaded] loaded drivers lack parasitics in $::env(VIEWS_SPEF), first [lindex $loaded 0]"
}

report_clock_latency -clocks clk

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEWS_LIBERTY)
puts "Timing model of $corner in $::env(VIEWS_LIBERTY)"
