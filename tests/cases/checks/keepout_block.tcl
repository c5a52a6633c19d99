# A small block with the full outline and the monitor keep-out as the
# floorplan makes it: a placement blockage and routing obstructions on M1 to M4
# over the box, M1 and M2 rails every 0.54 um that stop at the box's edges, one
# M3 and one M4 signal wire away from the box, one M5 wire across it, one
# buffer and three pins. CASE_INTRUDE=1 puts the buffer and an M3 signal wire
# inside the box.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog tests/cases/checks/keepout_block.v
link_design amorgos_fme
initialize_floorplan -die_area {0 0 204.768 136.62} -core_area {1.08 1.08 203.688 135.54} -site asap7sc7p5t

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {um} {
  global dbu
  return [expr {round($um * $dbu)}]
}
set intrude [expr {[info exists ::env(CASE_INTRUDE)] && $::env(CASE_INTRUDE)}]

# Box: 10 x 10 um on the vertical midline, 25 um in from the south edge.
set kx1 [dbu 97.384]
set kx2 [dbu 107.384]
set ky1 [dbu 25.0]
set ky2 [dbu 35.0]
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx1 $ky1 $kx2 $ky2
}

# Rails on M1 and M2, cut at the box.
foreach name {VDD VSS} type {POWER GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set swire_$name [odb::dbSWire_create $net ROUTED]
}
set x1 [dbu 1.08]
set x2 [dbu 203.688]
set half_width [dbu 0.009]
for {set index 0} {1.08 + 0.54 * $index <= 135.54} {incr index} {
  set y [dbu [expr {1.08 + 0.54 * $index}]]
  set swire [expr {$index % 2 ? $swire_VSS : $swire_VDD}]
  foreach layer {M1 M2} {
    set layer [$tech findLayer $layer]
    if {$y + $half_width > $ky1 && $y - $half_width < $ky2} {
      set pieces [list $x1 $kx1 $kx2 $x2]
    } else {
      set pieces [list $x1 $x2]
    }
    foreach {start end} $pieces {
      odb::dbSBox_create $swire $layer $start [expr {$y - $half_width}] $end [expr {$y + $half_width}] FOLLOWPIN
    }
  }
}

# Cell and pins.
set buffer [$block findInst u_buf]
if {$intrude} {
  $buffer setLocation [dbu 101.088] [dbu 29.7]
} else {
  $buffer setLocation [dbu 50.004] [dbu 60.48]
}
$buffer setPlacementStatus PLACED
foreach {name layer x1 y1 x2 y2} {a M4 0 60.0 0.048 60.024 y M4 204.72 60.0 204.768 60.024
    clk M5 100.0 136.572 100.024 136.62} {
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin [$tech findLayer $layer] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  $bpin setPlacementStatus PLACED
}

# Signal wires: M3 and M4 away from the box, joined by a via, M5 across the
# box, and in the intruding case an M3 wire across it with a via up to M5.
# A point may be followed by the name of a via to go up through there.
proc add_wire {net layer points} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  foreach point $points {
    if {[llength $point] == 1} {
      $encoder addTechVia [[ord::get_db_tech] findVia $point]
    } else {
      $encoder addPoint {*}$point
    }
  }
  $encoder end
}
add_wire [$block findNet a] M3 [list [list [dbu 50.004] [dbu 40.0]] [list [dbu 50.004] [dbu 80.0]]]
add_wire [$block findNet a] M4 [list [list [dbu 20.0] [dbu 60.012]] [list [dbu 60.0] [dbu 60.012]]]
add_wire [$block findNet a] M3 [list [list [dbu 50.004] [dbu 60.012]] VIA34]
add_wire [$block findNet y] M5 [list [list [dbu 90.0] [dbu 30.0]] [list [dbu 115.0] [dbu 30.0]]]
if {$intrude} {
  add_wire [$block findNet y] M3 [list [list [dbu 102.384] [dbu 20.0]] [list [dbu 102.384] [dbu 40.0]]]
  add_wire [$block findNet y] M3 [list [list [dbu 102.384] [dbu 30.0]] VIA34 VIA45]
}
write_db $::env(CASE_OUT)
