# ============================================================================
# report_final.tcl  Picture of the routed layout
# ============================================================================

read_db $::env(BUILD)/10_final.odb
file mkdir $::env(BUILD)/reports

# Cells, macros and the signal wires of Metal2 to Metal5; the supply grid
# and fill would hide them.
set options {}
foreach layer {Metal1 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Misc/Regions false}
save_image -width 960 {*}$options $::env(BUILD)/reports/final.png
