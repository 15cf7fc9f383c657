# ============================================================================
# report_paths.tcl  Worst paths of one sign-off timing run
# ============================================================================

# The libraries, layout and parasitics are those named in the sign-off
# run's own script, and the constraints its effective SDC, derates included
set run $::env(REPORT_RUN)
namespace eval ::so {}
set script [open $run/sta.tcl]
foreach line [split [read $script] \n] {
  if {[regexp {^set ::so::(libs|odb|spef) } $line]} {
    eval $line
  }
}
close $script

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
read_spef $::so::spef

# The effective SDC gives loads in fF without a units line
set_cmd_units -capacitance fF
read_sdc $run/effective.sdc

report_checks -path_delay $::env(REPORT_SIDE) -group_path_count $::env(REPORT_COUNT) -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 4
