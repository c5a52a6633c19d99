source flow/settings.tcl
source flow/backend_corners.tcl
source flow/backend_clock_report.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/3_2_detail_place.odb
source flow/parasitics.tcl
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The builder would put the SRAMs on a tree of their own and clock them about
# 150 ps ahead of the registers. Their clock pins come off the net here and go
# back on a leaf of the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}

# TREE
# With insertion delays considered, the builder drives the clock gates from a
# tree of their own and delays the register tree to match, which costs about
# 60 ps of insertion. Without them the gates are plain sinks, and they are
# moved up the tree further below.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay

# CLOCK PORT BUFFERS
# The port's driver would otherwise see the long wire down to the tree's roots
# and give them a slow edge. A strong buffer right at each clock pin takes it.
foreach port {clk pclk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / double($dbu) - 2.0}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $port -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# TREE WALKS
# The nets of a tree, from its root down through the builder's buffers, and
# the clock pins that those nets reach.
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc tree_sinks {root} {
  set sinks {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match BUF* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc late_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arrivals are read with the clocks propagated. The SDC measures its port
# budgets only once the tree is final.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_worst_slack -max

# LEAF SIZES
# With CTS_LEAVES=load, each leaf buffer, which drives clock pins only, takes
# the smallest size whose edge at its pins stays within the slew bound and
# whose delay grows by no more than the bound below over the strongest
# buffer's, so that skew grows by that much at most. The port, trunk and gate
# buffers keep their size, since the delay sits there. The default keeps
# every leaf at the builder's size.
set leaf_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_slew_bound 45.0 ;# ps at SS, at the leaf's clock pins
set leaf_delay_bound 10.0 ;# ps at SS, over the strongest buffer

proc leaf_pins {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc leaf_edge {pins} {
  set slew 0.0
  set arrival 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  return [list $slew $arrival]
}

proc is_leaf {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master_name] || [string match ICG* $master_name])} {
      return 0
    }
  }
  return 1
}

# A leaf whose net has just gained a pin is estimated again after each size,
# since the resizer's own update of the net does not see the new pin.
proc size_leaf {inst sizes slew_bound delay_bound {estimate 0}} {
  set pins [leaf_pins $inst]
  set strongest [[$inst getMaster] getName]
  lassign [leaf_edge $pins] strongest_slew strongest_arrival
  foreach size $sizes {
    if {$size eq $strongest} {
      return [list $size $strongest_slew 0.0]
    }
    replace_cell [$inst getName] $size
    if {$estimate} {
      estimate_parasitics -placement
    }
    lassign [leaf_edge $pins] slew arrival
    set growth [expr {$arrival - $strongest_arrival}]
    if {$slew <= $slew_bound && $growth <= $delay_bound} {
      return [list $size $slew $growth]
    }
  }
  replace_cell [$inst getName] $strongest
  if {$estimate} {
    estimate_parasitics -placement
  }
  return [list $strongest $strongest_slew 0.0]
}

# Every leaf starts at the smallest size, and the wires are estimated again
# after each round, since the resizer's own update after a swap does not match
# a fresh estimate. A leaf that misses a bound takes the next size, until no
# leaf misses one or each that does is at the strongest size.
if {$::env(CTS_LEAVES) eq "load"} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match *_port_buffer [$inst getName]] && [is_leaf $inst]} {
      lappend leaves $inst
    }
  }
  estimate_parasitics -placement
  foreach inst $leaves {
    set pins($inst) [leaf_pins $inst]
    set strongest($inst) [[$inst getMaster] getName]
    set strongest_arrival($inst) [lindex [leaf_edge $pins($inst)] 1]
    set size_index($inst) 0
    replace_cell [$inst getName] [lindex $leaf_sizes 0]
  }
  for {set round 1} {$round <= [llength $leaf_sizes]} {incr round} {
    estimate_parasitics -placement
    set raised 0
    foreach inst $leaves {
      lassign [leaf_edge $pins($inst)] slew arrival
      set size [lindex $leaf_sizes $size_index($inst)]
      if {($slew > $leaf_slew_bound || $arrival - $strongest_arrival($inst) > $leaf_delay_bound)
          && $size ne $strongest($inst) && $size_index($inst) < [llength $leaf_sizes] - 1} {
        incr size_index($inst)
        replace_cell [$inst getName] [lindex $leaf_sizes $size_index($inst)]
        incr raised
      }
    }
    puts "leaf sizing round $round: $raised leaves take a larger size"
    if {$raised == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set sized {}
  foreach inst $leaves {
    lassign [leaf_edge $pins($inst)] slew arrival
    dict incr sized [[$inst getMaster] getName]
    puts [format "leaf %s: %s, slew %.1f ps, delay %+.1f ps" [$inst getName] [[$inst getMaster] getName] \
      $slew [expr {$arrival - $strongest_arrival($inst)}]]
  }
  dict for {size count} $sized {
    puts "leaves sized $size: $count"
  }
} elseif {$::env(CTS_LEAVES) ne "strongest"} {
  error "CTS_LEAVES is load or strongest, not $::env(CTS_LEAVES)"
}

# CLOCK GATES UP THE TREE
# A gate's own branch adds its delay and two to four buffer levels, about
# 100 ps for an eye tile and 180 ps for the solver. Each gate therefore moves
# up to a net of the register tree, so that its registers arrive at the mean
# of the ungated ones. A buffer of its own stands at the nearest pin of that
# net and drives the wire to the gate, which keeps the net's load and the
# gate's edge as they were. The net is chosen by its arrival, with 25 ps for
# the buffer and 0.3 ps a micron for its wire, among the nets that pass near
# enough. Distance breaks ties, and a net that already feeds a gate counts
# worse.
set wire_delay 0.3 ;# ps per um of the buffer's wire to the gate
set gate_buffer_delay 25.0 ;# ps, BUFx16f at SS
# A net counts this much worse for each gate that it already feeds
# (CTS_GATE_REUSE, in ps), and the buffer's wire may be at most CTS_GATE_BRANCH
# um long. A gate buffer loads its tap by one input pin, so a design with many
# gates takes a smaller figure than the 10 ps of release 1.0, and a longer
# wire lets a gate reach an earlier tap than the trunk level beside it.
set gate_reuse $::env(CTS_GATE_REUSE)
set longest_branch $::env(CTS_GATE_BRANCH)
set gates {}
set ungated {}
foreach iterm [tree_sinks [$block findNet clk]] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend ungated $iterm
  }
}
set target [mean_arrival $ungated]
puts [format "ungated registers: %d, mean arrival %.1f ps" [llength $ungated] $target]

set taps {}
foreach net [tree_nets [$block findNet clk]] {
  set points {}
  set tap_arrival ""
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
    if {[$iterm isOutputSignal]} {
      set tap_arrival [late_arrival $iterm]
    }
  }
  if {$tap_arrival ne ""} {
    lappend taps [list $net $tap_arrival $points]
  }
}

proc nearest {points x y} {
  set nearest [list inf 0 0]
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$distance < [lindex $nearest 0]} {
      set nearest [list $distance $point_x $point_y]
    }
  }
  return $nearest
}

set fed {}
set moves {}
foreach gate $gates {
  set arrival [late_arrival [$gate findITerm CLK]]
  set branch [expr {[mean_arrival [tree_sinks [[$gate findITerm GCLK] getNet]]] - $arrival}]
  set wanted [expr {$target - $branch - $gate_buffer_delay}]
  lassign [center $gate] gate_x gate_y
  set best_cost inf
  foreach tap $taps {
    lassign $tap net tap_arrival points
    lassign [nearest $points $gate_x $gate_y] distance x y
    set distance [expr {$distance / double($dbu)}]
    if {$distance > $longest_branch} {
      continue
    }
    set reuse [expr {[dict exists $fed [$net getName]] ? [dict get $fed [$net getName]] : 0}]
    set cost [expr {abs($tap_arrival + $wire_delay * $distance - $wanted) + 0.1 * $distance + $gate_reuse * $reuse}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $tap_arrival $distance $x $y]
    }
  }
  if {$best_cost == inf} {
    puts "gate [$gate getName] stays on its leaf"
    continue
  }
  lassign $best net tap_arrival distance x y
  dict incr fed [$net getName]
  lappend moves $gate $net $x $y
  puts [format "gate %s: branch %.1f ps, wanted at %.1f ps, now on %s at %.1f ps, %.0f um away" \
    [$gate getName] $branch $wanted [$net getName] $tap_arrival $distance]
}

set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach {gate net x y} $moves {
  set buffer [odb::dbInst_create $block $buffer_master [$gate getName]_clock_buffer]
  set gate_net [odb::dbNet_create $block [$gate getName]_clock]
  $gate_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $gate_net
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $gate_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# SECOND PLACING OF THE GATES
# With sized leaves (CTS_LEAVES=load) the branches and taps move once the gate
# buffers load their taps, so each gate whose registers now arrive more than
# 6 ps from the ungated mean takes the tap, and the pin of that tap, whose
# arrival and wire make up the difference, by the same cost as above.
proc gate_taps {block} {
  set taps {}
  foreach net [tree_nets [$block findNet clk]] {
    if {[string match *_clock [$net getName]]} {
      continue
    }
    set points {}
    set tap_arrival ""
    foreach iterm [$net getITerms] {
      lappend points [center [$iterm getInst]]
      if {[$iterm isOutputSignal]} {
        set tap_arrival [late_arrival $iterm]
      }
    }
    if {$tap_arrival ne ""} {
      lappend taps [list $net $tap_arrival $points]
    }
  }
  return $taps
}

if {$::env(CTS_LEAVES) eq "load"} {
  estimate_parasitics -placement
  set target [mean_arrival $ungated]
  set taps [gate_taps $block]
  set fed {}
  foreach {gate net x y} $moves {
    dict incr fed [$net getName]
  }
  foreach {gate net x y} $moves {
    set buffer [$block findInst [$gate getName]_clock_buffer]
    set error [expr {[mean_arrival [tree_sinks [[$gate findITerm GCLK] getNet]]] - $target}]
    if {abs($error) <= 6.0} {
      puts [format "gate %s: registers %+.1f ps from the mean, kept" [$gate getName] $error]
      continue
    }
    set current [[$buffer findITerm A] getNet]
    set buffer_box [$buffer getBBox]
    lassign [center $gate] gate_x gate_y
    set current_distance [expr {(abs([$buffer_box xMin] - $gate_x) + abs([$buffer_box yMin] - $gate_y)) / double($dbu)}]
    set wanted [expr {[late_arrival [$current getFirstOutput]] + $wire_delay * $current_distance - $error}]
    set best_cost inf
    foreach tap $taps {
      lassign $tap tap_net tap_arrival points
      set reuse [expr {[dict exists $fed [$tap_net getName]] ? [dict get $fed [$tap_net getName]] : 0}]
      if {$tap_net eq $current} {
        incr reuse -1
      }
      # Any pin of the tap may stand for the buffer, so that the wire's length
      # makes up what lies between two levels of the trunk.
      foreach point $points {
        lassign $point tap_x tap_y
        set distance [expr {(abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / double($dbu)}]
        if {$distance > $longest_branch} {
          continue
        }
        set cost [expr {abs($tap_arrival + $wire_delay * $distance - $wanted) + 0.1 * $distance \
          + $gate_reuse * $reuse}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $tap_net $tap_arrival $distance $tap_x $tap_y]
        }
      }
    }
    lassign $best tap_net tap_arrival distance tap_x tap_y
    if {$tap_net ne $current} {
      dict incr fed [$current getName] -1
      dict incr fed [$tap_net getName]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $tap_net
    }
    $buffer setLocation $tap_x $tap_y
    puts [format "gate %s: registers %+.1f ps from the mean, now on %s at %.1f ps, %.0f um away" [$gate getName] \
      $error [$tap_net getName] $tap_arrival $distance]
    # A gate still early by more than a buffer's delay, which no tap within
    # reach can correct, takes a second buffer of the same size in series,
    # halfway along its wire.
    set left [expr {$tap_arrival + $wire_delay * $distance - $wanted}]
    if {$left < -$gate_buffer_delay / 2.0} {
      set second [odb::dbInst_create $block $buffer_master [$gate getName]_clock_buffer_2]
      set middle [odb::dbNet_create $block [$gate getName]_clock_middle]
      $middle setSigType CLOCK
      set gate_net [[$buffer findITerm Y] getNet]
      [$buffer findITerm Y] disconnect
      [$buffer findITerm Y] connect $middle
      [$second findITerm A] connect $middle
      [$second findITerm Y] connect $gate_net
      $second setLocation [expr {($tap_x + $gate_x) / 2}] [expr {($tap_y + $gate_y) / 2}]
      $second setPlacementStatus PLACED
      puts [format "gate %s: %.1f ps early on the best tap, a second buffer in series" [$gate getName] $left]
    }
  }
  estimate_parasitics -placement
  set target [mean_arrival $ungated]
  foreach {gate net x y} $moves {
    puts [format "gate %s: registers %+.1f ps from the mean after the second placing" [$gate getName] \
      [expr {[mean_arrival [tree_sinks [[$gate findITerm GCLK] getNet]]] - $target}]]
  }
}

# SRAMS ON THE REGISTER TREE
# Each SRAM takes a leaf net below its own clock root, one that clocks only
# registers and passes within 30 um of its clock pin, and no two share one.
# The leaf is chosen as the gates' nets are, by arrival with the new wire and
# 10 ps for the SRAM's 25 fF clock pin, against the mean of the ungated
# registers.
#
# With CTS_SRAM_LEAF=launch, the target is instead the mean arrival of the
# registers that launch the SRAM's inputs, so that its hold margin does not
# depend on the tree's spread, and a leaf that clocks some of them earns
# 10 ps for the common path. The three best leaves by that estimate are each
# tried with the pin on them: the leaf is sized again for the pin and its
# wire, and the SRAM's arrival is read with that buffer's real delay.
set sram_slew_bound 50.0 ;# ps at SS, with the SRAM's 25 fF clock pin
set sram_leaf_sizes {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set common_path_credit 10.0 ;# ps

proc launch_registers {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set registers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set register [sta::sta_to_db_inst [get_cells -of_objects $start]]
    set clock_pin [$register findITerm CLK]
    if {$clock_pin ne "NULL" && [lsearch -exact $registers $clock_pin] < 0} {
      lappend registers $clock_pin
    }
  }
  return $registers
}

proc sram_leaf {pin candidates sram_target launching} {
  upvar sram_leaf_sizes leaf_sizes sram_slew_bound sram_slew_bound leaf_delay_bound leaf_delay_bound \
    common_path_credit common_path_credit
  set best [list NULL 0.0 0.0 inf]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
    lassign $candidate estimate net driver distance
    set leaf [$driver getInst]
    set size_before [[$leaf getMaster] getName]
    $pin connect $net
    if {$::env(CTS_LEAVES) eq "load"} {
      replace_cell [$leaf getName] BUFx16f_ASAP7_75t_L
    }
    estimate_parasitics -placement
    if {$::env(CTS_LEAVES) eq "load"} {
      size_leaf $leaf $leaf_sizes $sram_slew_bound $leaf_delay_bound 1
    }
    set arrival [late_arrival $pin]
    set slew [get_property [get_pins [[$pin getInst] getName]/clk] slew_max]
    set shared 0
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $launching $iterm] >= 0} {
        set shared 1
      }
    }
    # A leaf that cannot keep the SRAM's edge within the bound is taken only
    # when every candidate fails it.
    set cost [expr {abs($arrival - $sram_target) + 0.1 * $distance - $common_path_credit * $shared \
      + ($slew > $sram_slew_bound ? 1000.0 : 0.0)}]
    puts [format "  SRAM %s on %s: %s, arrival %.1f ps against %.1f ps, slew %.1f ps, %.0f um, %s" \
      [[$pin getInst] getName] [$net getName] [[$leaf getMaster] getName] $arrival $sram_target $slew $distance \
      [expr {$shared ? "shares the leaf" : "apart"}]]
    $pin disconnect
    replace_cell [$leaf getName] $size_before
    if {$cost < [lindex $best 3]} {
      set best [list $net $arrival $distance $cost]
    }
  }
  estimate_parasitics -placement
  return $best
}

estimate_parasitics -placement
set taken {}
foreach {pin root_name} $sram_clocks {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_cost inf
  if {$::env(CTS_SRAM_LEAF) eq "launch"} {
    set launching [launch_registers [$pin getInst]]
    set sram_target [mean_arrival $launching]
    set candidates {}
    puts [format "SRAM %s: %d launching registers, mean arrival %.1f ps" [[$pin getInst] getName] \
      [llength $launching] $sram_target]
  } elseif {$::env(CTS_SRAM_LEAF) ne "mean"} {
    error "CTS_SRAM_LEAF is launch or mean, not $::env(CTS_SRAM_LEAF)"
  }
  foreach net [tree_nets [$block findNet $root_name]] {
    set leaf 1
    set driver NULL
    set points {}
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      lappend points [center [$iterm getInst]]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match BUF* $master_name] || [string match ICG* $master_name]} {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "NULL" || [$net getName] in $taken} {
      continue
    }
    set distance [expr {[lindex [nearest $points $pin_x $pin_y] 0] / double($dbu)}]
    if {$distance > 30.0} {
      continue
    }
    set leaf_arrival [late_arrival $driver]
    if {$::env(CTS_SRAM_LEAF) eq "launch"} {
      lappend candidates [list [expr {abs($leaf_arrival + $wire_delay * $distance + 10.0 - $sram_target) \
        + 0.1 * $distance}] $net $driver $distance]
      continue
    }
    set cost [expr {abs($leaf_arrival + $wire_delay * $distance + 10.0 - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $leaf_arrival $distance]
    }
  }
  if {$::env(CTS_SRAM_LEAF) eq "launch"} {
    set best [sram_leaf $pin $candidates $sram_target $launching]
    set best_cost [lindex $best 3]
  }
  if {$best_cost == inf} {
    error "no leaf of $root_name passes near [[$pin getInst] getName]"
  }
  lassign $best net leaf_arrival distance
  $pin connect $net
  if {$::env(CTS_SRAM_LEAF) eq "launch"} {
    set driver [[$net getFirstOutput] getInst]
    if {$::env(CTS_LEAVES) eq "load"} {
      replace_cell [$driver getName] BUFx16f_ASAP7_75t_L
      estimate_parasitics -placement
      lassign [size_leaf $driver $sram_leaf_sizes $sram_slew_bound $leaf_delay_bound 1] size slew growth
      puts [format "SRAM leaf %s: %s, slew %.1f ps, delay %+.1f ps" [$driver getName] $size $slew $growth]
    }
    estimate_parasitics -placement
    set leaf_arrival [late_arrival $pin]
  }
  lappend taken [$net getName]
  puts [format "SRAM %s clock on %s at %.1f ps, %.0f um away" [[$pin getInst] getName] [$net getName] \
    $leaf_arrival $distance]
}

# GATE CLOCK PINS
estimate_parasitics -placement
foreach gate $gates {
  puts [format "gate %s clock pin: arrival %.1f ps, slew %.1f ps" [$gate getName] \
    [late_arrival [$gate findITerm CLK]] [get_property [get_pins [$gate getName]/CLK] slew_max]]
}

# LEGALIZE THE TREE
detailed_placement

# PORT BUDGETS
# With the tree built, the SDC measures the mean clock arrival again and the
# port delays follow it. Parasitics come first, so that the register it picks
# as the reference is near the mean, and are estimated again afterwards for
# the loads that the SDC sets.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_tree $reports/4_1_clock_tree_before_repair.txt

# TIMING REPAIR
# Setup at SS, then hold at FF, each with a margin for the step from estimated
# to extracted parasitics. The SRAM inputs need 50 ps of hold, which takes
# several buffers each.
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_tree $reports/4_1_clock_tree.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/4_1_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/4_1_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_1_electrical.txt
report_design_area
write_db $build/4_1_cts.odb
