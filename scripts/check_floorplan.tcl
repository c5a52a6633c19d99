# TARGETS
set target_utilization 52.0
set utilization_tolerance 2.0
set target_aspect 1.5
set aspect_tolerance 0.02
set keepout_offsets {-5.0 25.0 5.0 35.0} ;# x from the vertical midline, y from the south edge
set keepout_layers {M1 M2 M3 M4}
set top_layer M7
set lowest_macro_y 45.0
set minimum_channel 15.0
set chain_clocks {clk clk clk clk clk clk clk pclk}

set failures 0
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]

# OUTLINE AND UTILIZATION
# The starting utilization counts the synthesized cells and the SRAMs, the
# latter at their LEF size, over the core.
set stat [open $::env(SYNTH_STAT)]
set stat_text [read $stat]
close $stat
regexp {Chip area for module [^:]*:\s*([\d.]+)} $stat_text -> synth_area
set liberty_macro_area 0.0
foreach {-> count area} [regexp -all -inline -line {^\s*(\d+)\s+([\d.E+]+)\s+fake\w+$} $stat_text] {
  set liberty_macro_area [expr {$liberty_macro_area + $area}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($synth_area - $liberty_macro_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of the core at synthesis, target %.0f%%" $utilization $target_utilization]
set aspect [expr {double($width) / $height}]
verdict outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  [format "%s x %s um, %.3f:1 wide" [um $width] [um $height] $aspect]

# KEEP-OUT
lassign $keepout_offsets dx1 ky1 dx2 ky2
set kx1 [expr {round(([$die xMin] + [$die xMax]) / 2.0 + $dx1 * $dbu)}]
set kx2 [expr {round(([$die xMin] + [$die xMax]) / 2.0 + $dx2 * $dbu)}]
set ky1 [expr {round([$die yMin] + $ky1 * $dbu)}]
set ky2 [expr {round([$die yMin] + $ky2 * $dbu)}]
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    set blocked 1
  }
}
verdict "keep-out placement blockage" $blocked "box [um $kx1] [um $ky1] [um $kx2] [um $ky2]"
# A legal cell may not touch the box. A cell still off the site grid, as after
# global placement, counts when its centre is inside.
set site_width 54
set row_height 270
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![overlaps $box $kx1 $ky1 $kx2 $ky2]} {
    continue
  }
  set legal [expr {[$box xMin] % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set centred [expr {$centre_x > $kx1 && $centre_x < $kx2 && $centre_y > $ky1 && $centre_y < $ky2}]
  if {$legal || $centred || [[$inst getMaster] isBlock]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx1 $ky1 $kx2 $ky2]} {
    lappend intruders "row [$row getName]"
  }
}
verdict "keep-out cells" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells or rows inside [lrange $intruders 0 4]"
foreach layer_name $keepout_layers {
  set layer [$tech findLayer $layer_name]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $kx1 && [$box yMin] <= $ky1 \
        && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
      set covered 1
    }
  }
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire_box [$swire getWires] {
        if {[$wire_box isVia]} {
          set layers [list [[$wire_box getBlockVia] getBottomLayer] [[$wire_box getBlockVia] getTopLayer]]
          if {[$wire_box getTechVia] ne "NULL"} {
            set layers [list [[$wire_box getTechVia] getBottomLayer] [[$wire_box getTechVia] getTopLayer]]
          }
        } else {
          set layers [list [$wire_box getTechLayer]]
        }
        if {[lsearch -exact $layers $layer] >= 0 && [overlaps $wire_box $kx1 $ky1 $kx2 $ky2]} {
          incr shapes
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box getTechLayer] eq $layer && [overlaps $pin_box $kx1 $ky1 $kx2 $ky2]} {
          incr shapes
        }
      }
    }
  }
  verdict "keep-out $layer_name" [expr {$covered && $shapes == 0}] \
    "routing blockage [expr {$covered ? "present" : "missing"}], $shapes grid or pin shapes inside"
}

# SRAMS
# Records A and B face each other across their channel, C stands beside B
# with its pins east, and the eye tiles form two facing stacks, tiles 0 over 1
# and 2 over 3. Stacks are flush with the top of the core.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set result {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend result [lindex $item 1]
  }
  return $result
}
lassign [macros_of $block fakeram_256x128] record_a record_b
lassign [macros_of $block fakeram7_256x32] record_c
lassign [macros_of $block fakeram_256x64] eye0 eye1 eye2 eye3
set roles [list record_a $record_a MY record_b $record_b R0 record_c $record_c MY \
  eye0 $eye0 MY eye1 $eye1 MY eye2 $eye2 R0 eye3 $eye3 R0]
set complete 1
foreach {role inst orient} $roles {
  if {$inst eq ""} {
    set complete 0
  }
}
verdict "SRAM count" $complete "2 fakeram_256x128, 1 fakeram7_256x32, 4 fakeram_256x64"
if {$complete} {
  foreach {role inst orient} $roles {
    verdict "$role orientation" [expr {[$inst getOrient] eq $orient}] "[$inst getName] is [$inst getOrient], wanted $orient"
    verdict "$role fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getPlacementStatus]"
  }
  set top [$core yMax]
  foreach {role inst orient} $roles {
    set box [$inst getBBox]
    set flush [expr {[$box yMax] == $top}]
    foreach {other_role other orient} $roles {
      set above [$other getBBox]
      if {$other ne $inst && [$above xMin] == [$box xMin] && [$above yMin] >= [$box yMax] \
          && [$above yMin] - [$box yMax] <= 0.5 * $dbu && [$above yMax] == $top} {
        set flush 1
      }
    }
    verdict "$role north" $flush "top at [um [$box yMax]], core top at [um $top]"
    verdict "$role clear of the band" [expr {[$box yMin] >= $lowest_macro_y * $dbu}] "bottom at [um [$box yMin]]"
  }
  set a [$record_a getBBox]
  set b [$record_b getBBox]
  set c [$record_c getBBox]
  set record_channel [expr {[$b xMin] - [$a xMax]}]
  verdict "record channel" [expr {$record_channel >= $minimum_channel * $dbu}] "[um $record_channel] um between A and B"
  verdict "record C beside B" [expr {[$c xMin] >= [$b xMax] && [$c xMin] - [$b xMax] <= 1.0 * $dbu}] \
    "[um [expr {[$c xMin] - [$b xMax]}]] um from B"
  set e0 [$eye0 getBBox]
  set e1 [$eye1 getBBox]
  set e2 [$eye2 getBBox]
  set e3 [$eye3 getBBox]
  verdict "eye stacks" [expr {[$e0 xMin] == [$e1 xMin] && [$e2 xMin] == [$e3 xMin] \
    && [$e0 yMin] > [$e1 yMin] && [$e2 yMin] > [$e3 yMin]}] "tiles 0 over 1 and 2 over 3"
  set eye_channel [expr {[$e2 xMin] - [$e0 xMax]}]
  verdict "eye channel" [expr {$eye_channel >= $minimum_channel * $dbu}] "[um $eye_channel] um between the stacks"
  verdict "eye group east of records" [expr {[$e0 xMin] > [$c xMax]}] "eye stacks at [um [$e0 xMin]]"
}

# PINS
# Each port is on its edge: rec_ south, clear of the keep-out's shadow; out_,
# APB, clocks, resets and scan north between the SRAM groups; chain_in_ west
# and chain_out_ east at the same heights on the same layer.
proc pin_of {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    return ""
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc edge_of {pin die} {
  lassign $pin layer x1 y1 x2 y2
  if {$y1 == [$die yMin]} { return south }
  if {$y2 == [$die yMax]} { return north }
  if {$x1 == [$die xMin]} { return west }
  if {$x2 == [$die xMax]} { return east }
  return inside
}
set north_west [$die xMin]
set north_east [$die xMax]
if {$complete} {
  set north_west [$c xMax]
  set north_east [$e0 xMin]
}
set wrong {}
set pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [pin_of $bterm]
  if {$pin eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  dict set pins $name $pin
  set edge [edge_of $pin $die]
  lassign $pin layer x1 y1 x2 y2
  switch -glob $name {
    rec_* {
      set wanted south
      if {$x2 > $kx1 && $x1 < $kx2} {
        lappend wrong "$name in the keep-out's shadow"
      }
    }
    chain_in_* { set wanted west }
    chain_out_* { set wanted east }
    default {
      set wanted north
      if {$edge eq "north" && ($x1 < $north_west || $x2 > $north_east)} {
        lappend wrong "$name outside the span between the SRAM groups"
      }
    }
  }
  if {$edge ne $wanted} {
    lappend wrong "$name on $edge, wanted $wanted"
  }
  if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    lappend wrong "$name on [$layer getName]"
  }
}
dict for {name pin} $pins {
  if {![string match chain_in_* $name]} {
    continue
  }
  set partner [string map {chain_in_ chain_out_} $name]
  if {![dict exists $pins $partner]} {
    lappend wrong "$partner missing"
    continue
  }
  lassign $pin layer x1 y1 x2 y2
  lassign [dict get $pins $partner] other_layer ox1 oy1 ox2 oy2
  if {$layer ne $other_layer || $y1 != $oy1 || $y2 != $oy2} {
    lappend wrong "$name and $partner differ in height or layer"
  }
}
verdict "pin sides" [expr {[llength $wrong] == 0}] \
  "[dict size $pins] pins, [llength $wrong] misplaced [lrange $wrong 0 5]"

# ROUTING LAYERS
# The flow's settings route signals up to M7, and nothing in the database is
# above it.
source flow/settings.tcl
verdict "flow settings" [expr {abs($core_utilization * 100.0 - $target_utilization) < 0.01 \
  && $aspect_ratio == $target_aspect && $keepout_box eq $keepout_offsets \
  && [dict get $scan_chains clk] == [llength [lsearch -all $chain_clocks clk]] \
  && [dict get $scan_chains pclk] == [llength [lsearch -all $chain_clocks pclk]]}] \
  "utilization $core_utilization, aspect $aspect_ratio, keep-out {$keepout_box}, chains {$scan_chains}"
verdict "routing layers" [expr {$max_routing_layer eq $top_layer \
  && [[$tech findLayer $min_routing_layer] getRoutingLevel] >= 1}] \
  "flow routes $min_routing_layer to $max_routing_layer, target M1 to $top_layer"
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {![$wire_box isVia] && [[$wire_box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        incr high
      }
    }
  }
}
verdict "grid layers" [expr {$high == 0}] "$high supply shapes above $top_layer"

# SCAN CHAINS
# Eight chains run from scan_in[i] to scan_out[i] through SI and QN, seven on
# clk and one on pclk, with no clock mixed within a chain, every scan flop on
# exactly one chain and no chain ending on a synchronizer's first stage.
read_sdc $::env(FLOW_SDC)

# Repair may have put buffers or inverter pairs on a hop, so each hop is
# followed through them to the scan inputs and ports it reaches.
proc hop_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend ends $iterm
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      lappend ends {*}[hop_ends [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends $bterm
  }
  return $ends
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        return [driver_of [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  return ""
}

set clock_of [dict create]
foreach clock {clk pclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set on_chain [dict create]
set chain_problems {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set wanted [lindex $chain_clocks $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend chain_problems "chain $index has no ports"
    continue
  }
  set ends [hop_ends [$scan_in getNet]]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    set scan_inputs {}
    set ports {}
    foreach end $ends {
      if {[string match *dbITerm* $end]} {
        lappend scan_inputs [$end getInst]
      } else {
        lappend ports [$end getName]
      }
    }
    if {[llength $scan_inputs] > 1} {
      lappend chain_problems "chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
    }
    if {[llength $scan_inputs] == 0} {
      break
    }
    set next [lindex $scan_inputs 0]
    set name [$next getName]
    if {[dict exists $on_chain $name]} {
      lappend chain_problems "$name is on chains [dict get $on_chain $name] and $index"
      break
    }
    dict set on_chain $name $index
    if {[dict exists $clock_of $name]} {
      lappend clocks [dict get $clock_of $name]
    } else {
      lappend clocks none
    }
    set last $next
    incr length
    set ends [hop_ends [[$next findITerm QN] getNet]]
  }
  if {[lsearch -exact $ports "scan_out\[$index\]"] < 0} {
    lappend chain_problems "chain $index does not end on scan_out\[$index\]"
  }
  set clocks [lsort -unique $clocks]
  if {$length == 0 || $clocks ne [list $wanted]} {
    lappend chain_problems "chain $index has $length flops on {$clocks}, wanted $wanted"
  }
  if {$last ne ""} {
    set driver [driver_of [[$last findITerm D] getNet]]
    if {$driver ne "" && [dict exists $clock_of [$driver getName]] \
        && [dict get $clock_of [$driver getName]] ne $wanted} {
      lappend chain_problems "chain $index ends on a synchronizer's first stage [$last getName]"
    }
  }
  puts "chain $index: $length flops on $clocks"
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
if {$loose > 0} {
  lappend chain_problems "$loose scan flops on no chain"
}
verdict "scan chains" [expr {[llength $chain_problems] == 0}] \
  "[dict size $on_chain] flops on [llength $chain_clocks] chains [lrange $chain_problems 0 5]"

if {$failures > 0} {
  puts "CHECK FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
