# Writes the outline and the signal pins of a routed database as Tcl, for a
# floorplan that keeps them: the die's size in microns and, for each pin, its
# layer and box in database units and its placement status.
set db [ord::get_db]
read_db $::env(START_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the start die does not begin at the origin"
}
set out [open $::env(START_FLOORPLAN) w]
puts $out "# Outline and signal pins of $::env(START_DB), written by power/start_floorplan.tcl."
puts $out "set start_dbu [$block getDbUnitsPerMicron]"
puts $out "set start_die {[$die xMax] [$die yMax]}"
puts $out "set start_pins {"
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin [$bterm getName] has [llength $bpins] shapes"
  }
  set bpin [lindex $bpins 0]
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} {
    error "pin [$bterm getName] has [llength $boxes] boxes"
  }
  set box [lindex $boxes 0]
  puts $out "  [list [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$bpin getPlacementStatus]]]"
  incr count
}
puts $out "}"
close $out
puts "start floorplan: die [$die xMax] x [$die yMax], $count signal pins"
