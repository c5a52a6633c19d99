source flow/settings.tcl
source flow/backend_corners.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/5_2_route.odb
source flow/parasitics.tcl
set block [ord::get_db_block]

# ROUTED TIMING
# The parasitics are read before the SDC, which picks its reference register
# from them, and again after it for the loads that it sets.
foreach corner $timing_corners {
  read_spef -corner $corner $build/5_2_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner $timing_corners {
  read_spef -corner $corner $build/5_2_route.spef
}
# Hold inside the block reads a few ps worse in the chip's flat timing than in
# the block alone, so the ECO also repairs hold slack below a margin.
set hold_margin 8.0 ;# ps
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "routed: setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# With ECO_ELECTRICAL=repair the ECO also repairs slew and capacitance at
# every corner, with a margin, since the flow's repairs before routing judge
# them on estimated wires; a pin over a limit then also starts the ECO. The
# default leaves electrical repair to the stages before routing.
set electrical [expr {[info exists ::env(ECO_ELECTRICAL)] && $::env(ECO_ELECTRICAL) eq "repair"}]
set electrical_violations 0
if {$electrical} {
  set electrical_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "routed: $electrical_violations pins over a slew or capacitance limit"
}

# With ECO_PORT_REACH set (in um), an input port whose nearest cell lies
# further than that from its pin gets a buffer at the pin. The placement's
# setup repair may remove a port's own buffer, and a port that then drives a
# long wire shows the chip that wire's capacitance, which the timing model
# lumps at the pin. The default adds none.
proc far_ports {block reach} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set far {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || $net eq "NULL"
        || [llength [$net getITerms]] == 0} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest {}
    foreach iterm [$net getITerms] {
      set location [[$iterm getInst] getLocation]
      set distance [expr {abs([lindex $location 0] / double($dbu) - $x) + abs([lindex $location 1] / double($dbu) - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest <= $reach} {
      continue
    }
    # Two microns inside the die from the pin's edge.
    set edges [list [expr {$x - [$die xMin] / double($dbu)}] [expr {[$die xMax] / double($dbu) - $x}] \
                 [expr {$y - [$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu) - $y}]]
    set side [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
    switch $side {
      0 { set x [expr {$x + 2.0}] }
      1 { set x [expr {$x - 2.0}] }
      2 { set y [expr {$y + 2.0}] }
      3 { set y [expr {$y - 2.0}] }
    }
    lappend far [list [$bterm getName] $nearest $x $y]
  }
  return $far
}
set far_ports {}
if {[info exists ::env(ECO_PORT_REACH)] && $::env(ECO_PORT_REACH) ne ""} {
  set far_ports [far_ports $block $::env(ECO_PORT_REACH)]
  puts "routed: [llength $far_ports] input ports with no cell within $::env(ECO_PORT_REACH) um of the pin"
}

if {$setup_slack >= 0.0 && $hold_slack >= $hold_margin && $electrical_violations == 0 && [llength $far_ports] == 0} {
  puts "nothing fails or lies within the hold margin, so the routed database passes on unchanged"
  write_db $build/5_3_eco.odb
  exit
}

# NET PINS BEFORE THE ECO
# A net whose pins change or move loses its wires and is routed again.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental
foreach port $far_ports {
  lassign $port name nearest x y
  puts [format "port %s: nearest cell %.1f um from the pin; buffer at (%.2f, %.2f)" $name $nearest $x $y]
  set base [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [[[$block findBTerm $name] getNet] getName] \
    -location [list $x $y] -buffer_name ${base}_pin_buffer -net_name ${base}_pin
}
if {$electrical} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "$touched nets are routed again"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# ROUTING
detailed_route -output_drc $reports/5_3_route_drc.rpt -output_maze $build/logs/5_3_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}
global_connect
check_placement -verbose
write_db $build/5_3_eco.odb
