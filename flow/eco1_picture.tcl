# ============================================================================
# eco1_picture.tcl  Pictures of the ECO's layout and of its cells
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# Whole layout as release 1.0's picture shows it: cells, macros and the
# signal wires of Metal2 to Metal5
if {$::env(PICTURE_CELLS) eq "all"} {
  set options {}
  foreach layer {Metal1 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
  lappend options -display_option {Misc/Regions false}
  save_image -width 960 {*}$options $::env(PICTURE_OUT)
  exit
}

# The macros and the cells that the patch and its repair added. Every other
# cell is dropped from this session's copy, which is not written back.
set channel [open $::env(PICTURE_CELLS)]
set added {}
foreach name [split [string trim [read $channel]] "\n"] {
  dict set added [string map {[ \\[ ] \\]} $name] 1
}
close $channel

set dropped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $added [$inst getName]]} continue
  odb::dbInst_destroy $inst
  incr dropped
}
puts "Cells shown: [dict size $added], dropped: $dropped"

set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Regions false}
save_image -width 960 {*}$options $::env(PICTURE_OUT)
