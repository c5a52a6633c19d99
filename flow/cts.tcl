source flow/settings.tcl
source flow/backend_corners.tcl
source flow/backend_clock_report.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/3_2_detail_place.odb
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set block [ord::get_db_block]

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
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# CLOCK PORT BUFFERS
# The port's driver would otherwise see the long wire down to the tree's roots
# and give them a slow edge. A strong buffer right at each clock pin takes it.
set dbu [$block getDbUnitsPerMicron]
foreach port {clk pclk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / double($dbu) - 2.0}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $port -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the leaf net, below its own clock root, whose driver is
# nearest to its clock pin. A leaf is a net that clocks registers directly.
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {![string match ICG* $master_name]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach {pin root_name} $sram_clocks {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net NULL
  set best_distance inf
  foreach leaf [clock_leaves [$block findNet $root_name]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $leaf
    }
  }
  if {$best_net eq "NULL"} {
    error "no leaf of $root_name for [[$pin getInst] getName]"
  }
  $pin connect $best_net
  puts [format "SRAM %s clock on %s, driver %.1f um away" [[$pin getInst] getName] [$best_net getName] \
    [expr {$best_distance / double($dbu)}]]
}

# LEGALIZE THE TREE
detailed_placement

# PORT BUDGETS
# With the tree built, the SDC measures the mean clock arrival again and the
# port delays follow it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_tree $reports/4_1_clock_tree_before_repair.txt

# TIMING REPAIR
# Setup at SS, then hold at FF with a margin. The SRAM inputs need 50 ps of
# hold, which takes several buffers each.
repair_timing -setup -verbose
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
