# A routed database with one standard cell moved into the monitor keep-out and
# the wire of the net it drives replaced by one M3 segment across the box.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set x [expr {$middle - round(2.0 * $dbu)}]
set y [expr {[$die yMin] + round(29.7 * $dbu)}]

set moved ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [string match BUF* [$master getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no buffer to move"
}
$moved setLocation [expr {$x - $x % 54}] $y
set net [[$moved findITerm Y] getNet]
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $middle [expr {[$die yMin] + round(20.0 * $dbu)}]
$encoder addPoint $middle [expr {[$die yMin] + round(40.0 * $dbu)}]
$encoder end
puts "moved [$moved getName] into the box and rerouted [$net getName] across it on M3"
write_db $::env(CASE_OUT)
