read_db $::env(FENCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN REGISTER
# The chain_in pins lie on the west edge and the chain_out pins on the east
# edge, 205 um apart, and in 1.2 the chain register sits at the east edge, so
# the 328 ps left inside for chain_in_valid had to cover the block's width and
# the select's buffer tree, while chain_out kept over 100 ps. The chain
# register and the read pointer and gap count that chain_in_valid also selects
# are fenced in the middle of the chain band, which leaves each side half the
# width. The placer keeps only a group's cells to an exclusive region, and the
# fence is drawn on the scan database, since scan replacement makes the flops
# anew and they would leave an earlier group.
set existing [$block findRegion chain_register]
if {$existing ne "NULL"} {
  foreach group [$existing getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $existing
}
set chain_fence {90.0 38.0 110.0 48.0} ;# um, x0 y0 x1 y1
set chain_region [odb::dbRegion_create $block chain_register]
odb::dbBox_create $chain_region {*}[lmap coordinate $chain_fence {expr {round($coordinate * $dbu)}}]
$chain_region setRegionType EXCLUSIVE
set chain_group [odb::dbGroup_create $chain_region chain_register]
set chain_registers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern {u_chain.chain_out_* u_chain.read_pointer* u_chain.gap_count*} {
    if {[string match $pattern $name]} {
      $chain_group addInst $inst
      incr chain_registers
      break
    }
  }
}
if {$chain_registers != 74} {
  error "the chain fence takes the 65 chain register bits, 3 read pointer bits and 6 gap count bits, not $chain_registers cells"
}
puts "chain fence: $chain_registers registers in $chain_fence"

write_db $::env(FENCE_DB)
