# DENSITY BY REGION
# The regions follow the floorplan: the strip below each SRAM group, the middle
# column between the groups (the solver, north pins and registers), the two pin
# channels, and the south strip either side of the keep-out. Density is the
# cell area over the free row area of the region. Only registers keep their
# unit's name in the flat netlist, so the units in a region are listed by their
# share of its registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set record_east 0
set eye_west [$die xMax]
set group_bottom [$core yMax]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]]
  set group_bottom [expr {min($group_bottom, [$box yMin])}]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set eye_west [expr {min($eye_west, [$box xMin])}]
  } else {
    set record_east [expr {max($record_east, [$box xMax])}]
  }
}
set channels {}
foreach name {fakeram_256x128 fakeram_256x64} {
  set edges {}
  foreach macro $macros {
    if {[lindex $macro 4] eq $name} {
      lappend edges [lindex $macro 0] [lindex $macro 2]
    }
  }
  set edges [lsort -integer -unique $edges]
  lappend channels [list [lindex $edges 1] [lindex $edges 2]]
}
lassign [lindex $channels 0] record_channel_west record_channel_east
lassign [lindex $channels 1] eye_channel_west eye_channel_east
set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
set south [$core yMin]
set north [$core yMax]

set regions [list \
  "below record group" [list 0 $south $record_east $group_bottom] \
  "south, west of keep-out" [list $record_east $south $mid_x $group_bottom] \
  "south, east of keep-out" [list $mid_x $south $eye_west $group_bottom] \
  "below eye group" [list $eye_west $south [$die xMax] $group_bottom] \
  "middle column" [list $record_east $group_bottom $eye_west $north] \
  "record channel" [list $record_channel_west $group_bottom $record_channel_east $north] \
  "eye channel" [list $eye_channel_west $group_bottom $eye_channel_east $north]]

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

set report [open $::env(FLOW_BUILD)/reports/density_by_region.txt w]
puts $report [format "%-26s %10s %10s %8s  %s" region free_um2 cells_um2 density "registers by unit"]
foreach {name box} $regions {
  set free 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set free [expr {$free + [overlap $box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]}]
  }
  set used 0.0
  set flops 0
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    set area [overlap $box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]]
    if {$area == 0.0} {
      continue
    }
    set used [expr {$used + $area}]
    set inst_name [$inst getName]
    if {[string match *$* $inst_name] && [string first . $inst_name] > 0} {
      dict incr units [lindex [split $inst_name .] 0]
      incr flops
    }
  }
  set largest {}
  foreach {unit count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 9] {
    lappend largest "$unit [expr {round(100.0 * $count / max($flops, 1))}]%"
  }
  set free_um2 [expr {$free / $dbu / $dbu}]
  set used_um2 [expr {$used / $dbu / $dbu}]
  set line [format "%-26s %10.0f %10.0f %7.1f%%  %s" $name $free_um2 $used_um2 \
    [expr {$free_um2 > 0 ? 100.0 * $used_um2 / $free_um2 : 0.0}] [join $largest ", "]]
  puts $report $line
  puts $line
}
close $report
