# PICTURE OF THE MONITOR KEEP-OUT
# The box and 8 um round it, with every cell and the layers named in
# PICTURE_LAYERS (M1 to M4 with V1 to V3, or M5 to M7 with V4 to V6), supply
# shapes included, and no blockage drawn, so that what lies in the box can be
# seen.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set south [ord::dbu_to_microns [$die yMin]]
set area [list [expr {$middle - 13.0}] [expr {$south + 17.0}] [expr {$middle + 13.0}] [expr {$south + 43.0}]]
set shown $::env(PICTURE_LAYERS)
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/$name [expr {$name in $shown}]]
  }
}
save_image -width 500 -area $area {*}$options -display_option {{Misc/Detailed view} true} \
  -display_option {Blockages/Placement false} -display_option {Blockages/Routing false} $::env(PICTURE_PNG)
