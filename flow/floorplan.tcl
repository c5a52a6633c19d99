source flow/settings.tcl
source flow/libs.tcl
set build $::env(FLOW_BUILD)

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_verilog $build/1_synth.v
link_design amorgos_fme
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# A respin keeps an earlier layout's outline and signal pins. FLOORPLAN_START
# then names the file that power/start_floorplan.tcl wrote from that layout.
set floorplan_start ""
if {[info exists ::env(FLOORPLAN_START)]} {
  set floorplan_start $::env(FLOORPLAN_START)
}
if {$floorplan_start ne ""} {
  source $floorplan_start
  if {$start_dbu != $dbu} {
    error "the start floorplan has $start_dbu units a micron, this database $dbu"
  }
}

# OUTLINE
# The core is sized for the target utilization by cells and SRAMs at synthesis.
# Two rows of margin at the south and north edges keep the edge rails and their
# vias inside the die. The row count is 6 modulo 8, which puts the core's top on
# a multiple of 0.048 um, so the SRAMs' M4 pins stay on track when the SRAMs are
# flush with it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set margin 0.54
if {$floorplan_start eq ""} {
  set rows [expr {8 * round((sqrt($core_area / $aspect_ratio) / 0.27 - 6) / 8.0) + 6}]
  set core_height [expr {$rows * 0.27}]
  set core_top [expr {$margin + $core_height}]
  set die_height [expr {$core_top + $margin}]
  set die_width [expr {round($die_height * $aspect_ratio / 0.432) * 0.432}]
} else {
  lassign $start_die die_width die_height
  set die_width [expr {$die_width / double($dbu)}]
  set die_height [expr {$die_height / double($dbu)}]
  set core_top [expr {$die_height - $margin}]
  set core_height [expr {$core_top - $margin}]
  puts "outline from $floorplan_start"
}
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $core_height)}]]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $margin $die_width $core_top" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAM PLACEMENT
# Record A (mirrored) and record B face each other across their pin channel at
# the west end, and record C stands beside B with its pins facing east. The eye
# tiles form two stacks at the east end whose pins face each other across the
# eye channel. Every SRAM stack is flush with the top of the core.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set record_pair [macros_of $block fakeram_256x128]
set record_narrow [macros_of $block fakeram7_256x32]
set eye_tiles [macros_of $block fakeram_256x64]
if {[llength $record_pair] != 2 || [llength $record_narrow] != 1 || [llength $eye_tiles] != 4} {
  error "expected 2 fakeram_256x128, 1 fakeram7_256x32 and 4 fakeram_256x64, found $record_pair / $record_narrow / $eye_tiles"
}
lassign $record_pair record_a record_b
lassign $eye_tiles eye0 eye1 eye2 eye3

set wide 16.72
set tall 84.0
set short 42.0
set narrow 8.36

set record_b_x [expr {$wide + $record_channel}]
set record_c_x [expr {$record_b_x + $wide + $macro_gap}]
set record_end [expr {$record_c_x + $narrow}]
set eye_east_x [expr {$die_width - $wide}]
set eye_west_x [expr {$eye_east_x - $eye_channel - $wide}]
set upper_y [expr {$core_top - $short}]
set lower_y [expr {$core_top - $tall}]
set lower_tile_y [expr {$upper_y - $macro_gap - $short}]

place_macro -macro_name $record_a -location "0 $lower_y" -orientation MY
place_macro -macro_name $record_b -location "$record_b_x $lower_y" -orientation R0
place_macro -macro_name $record_narrow -location "$record_c_x $upper_y" -orientation MY
place_macro -macro_name $eye0 -location "$eye_west_x $upper_y" -orientation MY
place_macro -macro_name $eye1 -location "$eye_west_x $lower_tile_y" -orientation MY
place_macro -macro_name $eye2 -location "$eye_east_x $upper_y" -orientation R0
place_macro -macro_name $eye3 -location "$eye_east_x $lower_tile_y" -orientation R0

foreach name [concat $record_pair $record_narrow $eye_tiles] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set chain_pitch 0.144
set chain_half_span [expr {$chain_pitch * 32}]
set band_top [expr {$chain_band_y + $chain_half_span + $macro_halo}]
if {min($lower_y, $lower_tile_y) < $band_top} {
  error "the SRAMs reach down to [expr {min($lower_y, $lower_tile_y)}] um, into the chain band below $band_top um"
}

# Nothing is placed in the gap between record B and C, or between stacked tiles.
foreach gap [list \
    [list [expr {$record_b_x + $wide}] $lower_y $record_c_x $core_top] \
    [list $eye_west_x $upper_y [expr {$eye_west_x + $wide}] [expr {$upper_y - $macro_gap}]] \
    [list $eye_east_x $upper_y $die_width [expr {$upper_y - $macro_gap}]]] {
  lassign $gap x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round(min($y1, $y2) * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(max($y1, $y2) * $dbu)}]
}

# MONITOR KEEP-OUT
# The chip's process monitor sits here. No cell, and no wire or grid shape on
# M1 to M4, may enter the box.
lassign $keepout_box dx1 ky1 dx2 ky2
set kx1 [expr {round(($die_width / 2 + $dx1) * $dbu)}]
set kx2 [expr {round(($die_width / 2 + $dx2) * $dbu)}]
set ky1 [expr {round($ky1 * $dbu)}]
set ky2 [expr {round($ky2 * $dbu)}]
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $kx1 $ky1 $kx2 $ky2
}

# ROWS AND TAPS
# tapcell cuts rows only at macros, so rows crossing the keep-out are split
# here first, leaving no site inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky1 || [$box yMin] >= $ky2} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($kx1 - [$box xMin]) / $site_width}]
  set east_x [expr {[$box xMin] + int(ceil(double($kx2 - [$box xMin]) / $site_width)) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_width
  odb::dbRow_destroy $row
}

# Rows are cut again at the SRAMs' halo.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# North and south pins are on M5 and west and east pins on M4, each centred on
# a routing track.
proc bus_bits {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_row {pins edge start pitch die_width die_height} {
  set position $start
  foreach pin $pins {
    switch $edge {
      north { place_pin -pin_name $pin -layer M5 -location "[on_track $position 0.012 0.048] $die_height" -pin_size {0.024 0.144} -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer M5 -location "[on_track $position 0.012 0.048] 0" -pin_size {0.024 0.144} -force_to_die_boundary }
      west { place_pin -pin_name $pin -layer M4 -location "0 [on_track $position 0.012 0.048]" -pin_size {0.144 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $pin -layer M4 -location "$die_width [on_track $position 0.012 0.048]" -pin_size {0.144 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# A respin takes each pin's layer, box and status from the start floorplan.
if {$floorplan_start ne ""} {
  if {[llength $start_pins] != [llength [$block getBTerms]]} {
    error "the start floorplan has [llength $start_pins] pins, the netlist [llength [$block getBTerms]]"
  }
  foreach entry $start_pins {
    lassign $entry name layer x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of the start floorplan is not in the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
  }
} else {
  # South: the record input in two groups either side of the keep-out's shadow,
  # UIs 0 to 4 with the marker to the west and UIs 5 to 9 to the east.
  set south_pitch 0.48
  set west_group [list rec_cw_start]
  set east_group {}
  for {set ui 0} {$ui < 10} {incr ui} {
    set bits {}
    foreach bit [list [expr {2 * $ui}] [expr {2 * $ui + 1}]] {
      lappend bits "rec_decision\[$bit\]"
    }
    for {set bit [expr {6 * $ui}]} {$bit < 6 * $ui + 6} {incr bit} {
      lappend bits "rec_phase\[$bit\]"
    }
    for {set bit [expr {6 * $ui}]} {$bit < 6 * $ui + 6} {incr bit} {
      lappend bits "rec_voltage\[$bit\]"
    }
    if {$ui < 5} {
      lappend west_group {*}$bits
    } else {
      lappend east_group {*}$bits
    }
  }
  set shadow_clearance 2.0
  set west_start [expr {$die_width / 2 + $dx1 - $shadow_clearance - $south_pitch * ([llength $west_group] - 1)}]
  place_row $west_group south $west_start $south_pitch $die_width $die_height
  place_row $east_group south [expr {$die_width / 2 + $dx2 + $shadow_clearance}] $south_pitch $die_width $die_height

  # North: outputs, scan, then the clocks and resets around the centre, then APB,
  # all between the record group and the eye group.
  set north_west [concat out_valid out_cw_start out_cw_end [bus_bits $block out_decision*] \
    [bus_bits $block out_sym_corrected*] out_uncorrectable out_frame_error \
    [bus_bits $block scan_in*] scan_en [bus_bits $block scan_out*] rst_n]
  set north_east [concat pclk presetn apb_sel apb_enable apb_write [bus_bits $block apb_addr*] \
    [bus_bits $block apb_wdata*] [bus_bits $block apb_rdata*] apb_ready apb_slverr]
  set north_span_west [expr {$record_end + $macro_halo}]
  set north_span_east [expr {$eye_west_x - $macro_halo}]
  set north_count [expr {[llength $north_west] + 1 + [llength $north_east]}]
  set north_pitch [expr {min(0.48, floor(($north_span_east - $north_span_west) / $north_count / 0.048) * 0.048)}]
  set clock_x [expr {$die_width / 2}]
  set north_start [expr {$clock_x - $north_pitch * [llength $north_west]}]
  set north_end [expr {$clock_x + $north_pitch * [llength $north_east]}]
  if {$north_start < $north_span_west || $north_end > $north_span_east} {
    error "north pins from $north_start to $north_end leave the span $north_span_west to $north_span_east"
  }
  place_row $north_west north $north_start $north_pitch $die_width $die_height
  place_row clk north $clock_x $north_pitch $die_width $die_height
  place_row $north_east north [expr {$clock_x + $north_pitch}] $north_pitch $die_width $die_height

  # West and east: the chain, bit for bit at the same heights, so that abutted
  # instances connect without routing.
  set chain_in [concat chain_in_valid [bus_bits $block chain_in_data*]]
  set chain_out [concat chain_out_valid [bus_bits $block chain_out_data*]]
  set chain_start [expr {$chain_band_y - $chain_half_span}]
  place_row $chain_in west $chain_start $chain_pitch $die_width $die_height
  place_row $chain_out east $chain_start $chain_pitch $die_width $die_height
}

foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {FIXED PLACED FIRM}} {
    error "pin [$bterm getName] was not placed"
  }
}

write_db $build/2_1_floorplan.odb
