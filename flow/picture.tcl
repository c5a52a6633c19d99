read_db $::env(PICTURE_DB)

# LAYOUT VIEW
# Cells, SRAMs, blockages, pins and the signal wires of M2 to M5, without the
# supply grid. M1 and the upper layers would cover the cells at this scale. The
# detailed view draws every cell.
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set hidden {}
foreach layer {M1 M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 600 -area $area {*}$hidden \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_PNG)
