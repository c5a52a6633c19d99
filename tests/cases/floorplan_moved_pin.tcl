read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Raise one east chain pin by two M4 tracks, so that it no longer faces its
# west partner.
set bpin [lindex [[$block findBTerm "chain_out_data\[17\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x1 [$box xMin]
set y1 [expr {[$box yMin] + 96}]
set x2 [$box xMax]
set y2 [expr {[$box yMax] + 96}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
write_db $::env(CASE_OUT)
