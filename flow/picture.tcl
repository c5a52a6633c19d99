read_db $::env(PICTURE_DB)

# PLACEMENT VIEW
# Cells, SRAMs, blockages and pins, without the supply grid. The detailed
# view draws every cell even at this small scale.
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -width 400 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_PNG)
