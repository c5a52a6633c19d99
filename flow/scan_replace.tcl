source flow/settings.tcl
source flow/libs.tcl
set build $::env(FLOW_BUILD)

read_db $build/2_2_pdn.odb
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
set domain [dict create]
foreach clock {clk pclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc single_flop_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    return ""
  }
  set iterm [lindex $loads 0]
  set master [[$iterm getInst] getMaster]
  if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
    return [single_flop_load [[[$iterm getInst] findITerm Y] getNet]]
  }
  if {[string match DFF* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
    return [$iterm getInst]
  }
  return ""
}

# FLOPS LEFT OFF THE CHAINS
# Reset synchronizers: the asynchronously cleared stages keep their own cell,
# and the plain stages behind them are found by following single flop-to-flop
# links. Data synchronizers: the first stage, whose D comes from a register of
# the other clock, stays a plain flop so that it feeds its second stage alone.
set kept [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm RESETN] eq "NULL"} {
    continue
  }
  set next [single_flop_load [[$inst findITerm QN] getNet]]
  while {$next ne ""} {
    dict set kept [$next getName] "reset synchronizer"
    set next [single_flop_load [[$next findITerm QN] getNet]]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match DFFHQN* [[$inst getMaster] getName]] || [dict exists $kept $name]} {
    continue
  }
  set source [driver_through_buffers [[$inst findITerm D] getNet]]
  if {$source eq "" || ![dict exists $domain [$source getName]] || ![dict exists $domain $name]} {
    continue
  }
  if {[dict get $domain [$source getName]] ne [dict get $domain $name]} {
    dict set kept $name "synchronizer first stage"
  }
}
dict for {name reason} $kept {
  puts "off the chains: $name ($reason)"
}

# SWAP
# Each plain DFFHQN becomes the SDFH of the same drive and threshold, under
# the same name. SDFH has QN only, like DFFHQN, so the function is unchanged
# with SE low. SE goes to scan_en; SI is stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create clk 0 pclk 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive vt] || [dict exists $kept $name]} {
    continue
  }
  if {![dict exists $domain $name]} {
    error "$name is clocked by neither clk nor pclk"
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped [dict get $domain $name]
}
dict for {clock count} $swapped {
  puts "scan flops on $clock: $count"
}

global_connect
write_db $build/2_3_scan.odb
