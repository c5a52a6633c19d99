# SCAN STITCHING BY LOCATION
# Chains 0 to 6 take the clk scan flops in stripes of equal count from west to
# east, and chain 7 takes the pclk ones. A chain runs down the western half of
# its stripe and back up the eastern half, in bands of one row pair with
# alternating direction, so that it starts and ends near the north pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.7 * $dbu)}]

set members [dict create clk {} pclk {}]
foreach clock {clk pclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend members $clock [list $x $y $inst]
    }
  }
}

proc serpentine {flops band downward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$downward ? -($y / $band) : $y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc chain_order {flops band} {
  set by_x [lsort -integer -index 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $by_x $half end] $band 0]]
}

set chains {}
dict for {clock count} $scan_chains {
  set flops [lsort -integer -index 0 [dict get $members $clock]]
  set total [llength $flops]
  if {$total < $count} {
    error "$total scan flops on $clock cannot fill $count chains"
  }
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    lappend chains [list $clock [chain_order [lrange $flops $first $last] $band]]
  }
}

# Each SI takes the previous flop's QN, so the data invert at every stage.
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties the output low until insertion: drop the tie cell.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
  $scan_out connect $previous

  puts [format "chain %d on %s: %d flops, %s to %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
