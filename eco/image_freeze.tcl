source flow/settings.tcl
source flow/backend_corners.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
file mkdir $reports

read_db $start_db
source flow/parasitics.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# START TIMING
# The start database is timed with the parasitics that sign-off extracted from
# it, read before the SDC, which picks its reference register from them, and
# again after it.
foreach corner $timing_corners {
  read_spef -corner $corner $start_spef/[string toupper $corner].spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner $timing_corners {
  read_spef -corner $corner $start_spef/[string toupper $corner].spef
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "the start database has no instance $name"
  }
  return $inst
}

proc net_at {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# The cell that drives a net, which must be of the expected master.
proc driver_of {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $pattern [[$inst getMaster] getName]]} {
        error "[$net getName] is driven by [[$inst getMaster] getName], not $pattern"
      }
      return $inst
    }
  }
  error "[$net getName] has no driver"
}

# Worst slack over the design and over the D pins of the changed registers,
# found by their nets, since the registers' names hold escaped brackets.
proc slack_row {label registers} {
  set setup [sta::format_time [sta::worst_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  set touched_setup 1e9
  set touched_hold 1e9
  foreach register $registers {
    set net [[$register findITerm D] getNet]
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set touched_setup [expr {min($touched_setup, [get_property $pin slack_max])}]
      set touched_hold [expr {min($touched_hold, [get_property $pin slack_min])}]
    }
  }
  puts [format "%s: setup %s ps, hold %s ps; at the %d changed registers setup %.1f ps, hold %.1f ps" \
    $label $setup $hold [llength $registers] $touched_setup $touched_hold]
}

# CHANGED ENDPOINTS
# The freeze gates the D input of every tile's arrival registers, and the two
# read-data bits of CTRL[1] and STATUS[3] gain a term.
set tiles {0 1 2 3}
set gated {}
foreach tile $tiles {
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend gated [inst_of "u_eye.u_tile$tile.arrival_valid\[$bit\]\$_SDFF_PN0_"]
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend gated [inst_of "u_eye.u_tile$tile.arrival_total\[$bit\]\$_SDFF_PN0_"]
  }
}
set response_ctrl [inst_of {u_regs.response_rdata[1]$_DFFE_PP_}]
set response_status [inst_of {u_regs.response_rdata[3]$_DFFE_PP_}]
set changed_registers [concat $gated [list $response_ctrl $response_status]]
slack_row start $changed_registers

# START CELLS
# Fillers are taken out first, so that their sites are free for the new cells,
# and are placed again once the ECO is routed.
remove_fillers
set start_insts [$block getInsts]
set masters_before {}
foreach inst $start_insts {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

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
global_route -start_incremental

# NEW CELLS
# Each new cell starts at the mean place of the cells it connects, and is then
# legalized into the free sites nearest to it.
set new_insts {}
proc add_cell {master name connections} {
  global new_insts
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend new_insts $inst
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc place_near {inst others} {
  set x 0
  set y 0
  foreach other $others {
    set box [$other getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $others]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# The cells that a net connects, apart from the given one.
proc cells_on {net {except ""}} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $except} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# Moves a register's D input behind a new two-input cell, whose pin A takes the
# old D net.
proc insert_before_d {register master name other_pin other_net} {
  set d [$register findITerm D]
  set old [$d getNet]
  $d disconnect
  set new [add_net "${name}_out"]
  $d connect $new
  set cell [add_cell $master $name [list A $old $other_pin $other_net Y $new]]
  return $cell
}

# EYE_FREEZE REGISTER
# CTRL's decode is taken from the ENABLE register, whose next state is
# OA211(wdata[0], !write_ctrl, write_ctrl | enable, !reset).
set enable_register [inst_of {u_regs.enable$_SDFFE_PN0P_}]
set enable_next [driver_of [net_at $enable_register D] OA211x2_*]
set write_ctrl_n [net_at $enable_next A2]
set reset_n [net_at $enable_next C]
set clock_leaf [net_at $enable_register CLK]
set wdata1_n [net_at [inst_of {u_apb.request_wdata[1]$_DFFE_PP_}] QN]

set freeze_n [add_net u_regs.eye_freeze_n]
set freeze [add_net u_regs.eye_freeze]
set wdata1 [add_net eco_wdata1]
set freeze_held [add_net eco_freeze_held]
set freeze_next [add_net eco_freeze_next]
set freeze_register [add_cell DFFHQNx1_ASAP7_75t_L {u_regs.eye_freeze$_SDFFE_PN0P_} \
  [list CLK $clock_leaf D $freeze_next QN $freeze_n]]
set wdata1_inv [add_cell INVx1_ASAP7_75t_R u_eco_wdata1_inv [list A $wdata1_n Y $wdata1]]
set freeze_hold [add_cell NAND2x1_ASAP7_75t_R u_eco_freeze_hold [list A $write_ctrl_n B $freeze_n Y $freeze_held]]
set freeze_mux [add_cell OA211x2_ASAP7_75t_R u_eco_freeze_next \
  [list A1 $wdata1 A2 $write_ctrl_n B $freeze_held C $reset_n Y $freeze_next]]
set freeze_inv [add_cell INVx2_ASAP7_75t_R u_eco_freeze_inv [list A $freeze_n Y $freeze]]
foreach inst [list $freeze_register $wdata1_inv $freeze_hold $freeze_mux $freeze_inv] {
  place_near $inst [list $enable_register]
}

# REGISTER READS
# write_ctrl is NAND(low address match, AND3(write, start, high address match)).
# A read of CTRL is the same product with the write bit low. STATUS differs
# from CTRL in address bit 3 only.
set write_ctrl_gate [driver_of $write_ctrl_n NAND2x*]
set address_low [net_at $write_ctrl_gate A]
set write_ctrl_rest [driver_of [net_at [driver_of [net_at $write_ctrl_gate B] BUF*] A] AND3x*]
set write_bit [driver_of [net_at $write_ctrl_rest A] INVx*]
set write_n [net_at $write_bit A]
set start [net_at $write_ctrl_rest B]
set address_high [net_at $write_ctrl_rest C]
set address_low_gate [driver_of $address_low AND2x*]
set address_2_3 [driver_of [net_at $address_low_gate A] AND2x*]
set address_7_4 [net_at $address_low_gate B]
set address_2 [net_at $address_2_3 A]
set address_3_n [net_at $address_2_3 B]
driver_of $address_2 INVx*

set ctrl_read [add_net eco_ctrl_read]
set ctrl_term [add_cell AND5x1_ASAP7_75t_R u_eco_ctrl_read \
  [list A $address_low B $start C $address_high D $write_n E $freeze Y $ctrl_read]]
set ctrl_or [insert_before_d $response_ctrl OR2x2_ASAP7_75t_R u_eco_ctrl_bit1 B $ctrl_read]
set address_3 [add_net eco_address_3]
set status_read [add_net eco_status_read]
set address_3_inv [add_cell INVx1_ASAP7_75t_R u_eco_address_3_inv [list A $address_3_n Y $address_3]]
set status_term [add_cell AND5x1_ASAP7_75t_R u_eco_status_read \
  [list A $address_2 B $address_3 C $address_7_4 D $start E $address_high Y $status_read]]
foreach inst [list $ctrl_term $ctrl_or $address_3_inv $status_term] {
  place_near $inst [list $response_ctrl $response_status $write_ctrl_gate]
}

# TILE STATE
# A tile is empty with its arrival register, queue count and read-modify-write
# stages clear. The registers offer only QN, which is 1 for a clear bit.
set tile_idle {}
set tile_rmw_idle {}
foreach tile $tiles {
  set prefix u_eye.u_tile$tile
  set total_n {}
  set count_n {}
  set near_queue {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set register [inst_of "$prefix.arrival_total\[$bit\]\$_SDFF_PN0_"]
    lappend total_n [net_at $register QN]
    lappend near_queue $register
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    set register [inst_of "$prefix.count\[$bit\]\$_SDFF_PN0_"]
    lappend count_n [net_at $register QN]
    lappend near_queue $register
  }
  set s1_valid [inst_of "$prefix.s1_valid\$_SDFF_PN0_"]
  set s1_update [inst_of "$prefix.s1_update\$_DFF_P_"]
  set write_slot [inst_of "$prefix.write_slot\$_SDFF_PN0_"]

  set total_clear [add_net eco_${prefix}_total_clear]
  set count_clear [add_net eco_${prefix}_count_clear]
  set queue_idle [add_net eco_${prefix}_queue_idle]
  set rmw_idle [add_net eco_${prefix}_rmw_idle]
  set cells [list \
    [add_cell AND4x1_ASAP7_75t_R u_eco_${prefix}_total_clear \
      [list A [lindex $total_n 0] B [lindex $total_n 1] C [lindex $total_n 2] D [lindex $total_n 3] Y $total_clear]] \
    [add_cell AND5x1_ASAP7_75t_R u_eco_${prefix}_count_clear \
      [list A [lindex $count_n 0] B [lindex $count_n 1] C [lindex $count_n 2] D [lindex $count_n 3] \
        E [lindex $count_n 4] Y $count_clear]] \
    [add_cell AND2x2_ASAP7_75t_R u_eco_${prefix}_queue_idle [list A $total_clear B $count_clear Y $queue_idle]]]
  foreach inst $cells {
    place_near $inst $near_queue
  }
  set rmw_gate [add_cell OA21x2_ASAP7_75t_R u_eco_${prefix}_rmw_idle \
    [list A1 [net_at $s1_valid QN] A2 [net_at $s1_update QN] B [net_at $write_slot QN] Y $rmw_idle]]
  place_near $rmw_gate [list $s1_valid $s1_update $write_slot]
  lappend tile_idle $queue_idle
  lappend tile_rmw_idle $rmw_idle
}

# EYE_FROZEN
# clear_busy is 1 while a sweep is pending or running.
set clear_busy_n [net_at [inst_of {u_eye.clear_busy$_SDFFE_PN1P_}] QN]
set frozen_part [add_net eco_frozen_part]
set frozen_rest [add_net eco_frozen_rest]
set frozen_cells [list \
  [add_cell AND5x1_ASAP7_75t_R u_eco_frozen_part \
    [list A $freeze B $clear_busy_n C [lindex $tile_idle 0] D [lindex $tile_idle 1] E [lindex $tile_idle 2] Y $frozen_part]] \
  [add_cell AND5x1_ASAP7_75t_R u_eco_frozen_rest \
    [list A [lindex $tile_idle 3] B [lindex $tile_rmw_idle 0] C [lindex $tile_rmw_idle 1] D [lindex $tile_rmw_idle 2] \
      E [lindex $tile_rmw_idle 3] Y $frozen_rest]]]
set status_frozen [add_net eco_status_frozen]
lappend frozen_cells [add_cell AND4x1_ASAP7_75t_R u_eco_status_frozen \
  [list A $status_read B $write_n C $frozen_part D $frozen_rest Y $status_frozen]]
lappend frozen_cells [insert_before_d $response_status OR2x2_ASAP7_75t_R u_eco_status_bit3 B $status_frozen]
foreach inst $frozen_cells {
  place_near $inst [list $response_status]
}

# FREEZE GATE
# Each tile gets its own copy of !freeze, so that no net spans the die.
foreach tile $tiles {
  set tile_freeze_n [add_net u_eye.u_tile$tile.freeze_n]
  set buffer [add_cell BUFx4_ASAP7_75t_R u_eco_u_eye.u_tile${tile}_freeze_n [list A $freeze_n Y $tile_freeze_n]]
  set tile_gated [lrange $gated [expr {$tile * 14}] [expr {$tile * 14 + 13}]]
  foreach register $tile_gated {
    set name [regsub {^(.*)\\\[([0-9]+)\\\]\$.*$} [$register getName] {\1_\2}]
    set gate [insert_before_d $register AND2x2_ASAP7_75t_SL u_eco_${name}_gate B $tile_freeze_n]
    place_near $gate [list $register]
  }
  place_near $buffer $tile_gated
}
puts "[llength $new_insts] cells added"

# LEGALIZATION
# Start cells are locked, so that only the new cells move into free sites.
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set displacement 0.0
foreach inst $new_insts {
  set box [$inst getBBox]
  puts [format "placed %-52s %-22s at %7.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
check_placement -verbose

# ELECTRICAL REPAIR
# Only the new nets may get buffers or new sizes, so every start cell is held.
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -verbose
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    lappend added $inst
  }
}
puts "[llength $added] cells added after repair"
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set resized 0
foreach inst $start_insts {
  if {[[$inst getMaster] getName] ne [dict get $masters_before [$inst getName]]} {
    incr resized
  }
}
puts "start cells resized: $resized"
slack_row placed $changed_registers

set gate_pins {}
foreach inst $added {
  if {[string match *_gate [$inst getName]] || [string match u_eco_*_bit* [$inst getName]]} {
    lappend gate_pins [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]
  }
}
report_checks -path_delay max -scenes ss -to $gate_pins -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/eco_placed_setup.txt

# ROUTING
# A net whose pins changed or moved loses its wires and is routed again.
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
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
write_db $build/eco_grt.odb

detailed_route -output_drc $reports/eco_route_drc.rpt -output_maze $build/logs/eco_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}
global_connect
check_placement -verbose
write_db $build/5_3_eco.odb
