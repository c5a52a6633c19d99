read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Turn record B to face away from record A, keeping its place.
foreach inst [$block getInsts] {
  if {[string match *u_record_b* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(CASE_OUT)
