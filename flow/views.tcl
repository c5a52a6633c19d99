source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $build/views
# Intermediate files (input slews, early arcs, run-time library copies) go to a
# scratch folder beside the views, so that the views folder holds only the
# block's own hand-off views.
set scratch $build/views_scratch
set func_sdc constraints/func.sdc

# ABSTRACT
# write_abstract_lef -bloat_occupied_layers gives every layer that carries a
# shape one obstruction over the bounding box of all shapes. The monitor
# keep-out (the floorplan's MONITOR KEEP-OUT) is cut out of each of them, and
# inside the box a layer is obstructed only where the block has a shape of its
# own there: a cell, a signal or supply wire or via, or a pin, each clipped to
# the box. The keep-out's own routing obstructions are no shapes of the block.
# Vias and cells count on each of their layers with their whole outline.
proc keepout_of {block} {
  global keepout_box
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign $keepout_box dx1 ky1 dx2 ky2
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  return [list [expr {round($middle + $dx1 * $dbu)}] [expr {round([$die yMin] + $ky1 * $dbu)}] \
    [expr {round($middle + $dx2 * $dbu)}] [expr {round([$die yMin] + $ky2 * $dbu)}]]
}

# Adds a rectangle on the named layers, clipped to the box, to the dict held in
# the caller's variable.
proc add_clipped {shapes_name layers x1 y1 x2 y2 box} {
  upvar $shapes_name shapes
  lassign $box kx1 ky1 kx2 ky2
  set x1 [expr {max($x1, $kx1)}]
  set y1 [expr {max($y1, $ky1)}]
  set x2 [expr {min($x2, $kx2)}]
  set y2 [expr {min($y2, $ky2)}]
  if {$x1 >= $x2 || $y1 >= $y2} {
    return
  }
  foreach layer $layers {
    dict lappend shapes $layer [list $x1 $y1 $x2 $y2]
  }
}

# The layers of a wire shape, or of each box of a via, whose block via (a
# special wire's or a signal wire's) the named method gives.
proc layers_of {shape block_via_method} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via_method]
  }
  set layers {}
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return [lsort -unique $layers]
}

proc shapes_in_keepout {block box} {
  set shapes [dict create]
  foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    set layers {}
    set master [$inst getMaster]
    foreach obstruction [$master getObstructions] {
      lappend layers [[$obstruction getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL"} {
            lappend layers [[$geometry getTechLayer] getName]
          }
        }
      }
    }
    add_clipped shapes [lsort -unique $layers] [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] $box
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        add_clipped shapes [layers_of $sbox getBlockVia] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $box
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        add_clipped shapes [layers_of $shape getVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $box
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        add_clipped shapes [list [[$pin_box getTechLayer] getName]] \
          [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax] $box
      }
    }
  }
  return $shapes
}

proc write_abstract {block path scratch_path} {
  write_abstract_lef -bloat_occupied_layers $scratch_path
  set dbu [$block getDbUnitsPerMicron]
  set box [keepout_of $block]
  lassign $box kx1 ky1 kx2 ky2
  set inside [shapes_in_keepout $block $box]
  set um {apply {{dbu value} {format %.3f [expr {double($value) / $dbu}]}}}
  set channel [open $scratch_path]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set in_obs 0
  set emitted {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      # A layer with shapes in the box but no obstruction of its own.
      dict for {layer rects} $inside {
        if {$layer ni $emitted} {
          lappend out "    LAYER $layer ;"
          foreach rect [lsort -unique $rects] {
            lappend out "     RECT  [join [lmap value $rect {{*}$um $dbu $value}]] ;"
          }
        }
      }
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend out $line
      if {$layer ni $emitted} {
        lappend emitted $layer
        if {[dict exists $inside $layer]} {
          foreach rect [lsort -unique [dict get $inside $layer]] {
            lappend out "     RECT  [join [lmap value $rect {{*}$um $dbu $value}]] ;"
          }
        }
      }
      continue
    } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
      # The rectangle less the box: the parts south, north, west and east of it.
      foreach part [list [list $x1 $y1 $x2 [expr {min($y2, $ky1)}]] [list $x1 [expr {max($y1, $ky2)}] $x2 $y2] \
          [list $x1 [expr {max($y1, $ky1)}] [expr {min($x2, $kx1)}] [expr {min($y2, $ky2)}]] \
          [list [expr {max($x1, $kx2)}] [expr {max($y1, $ky1)}] $x2 [expr {min($y2, $ky2)}]]] {
        lassign $part px1 py1 px2 py2
        if {$px1 < $px2 && $py1 < $py2} {
          lappend out "     RECT  [join [lmap value $part {{*}$um $dbu $value}]] ;"
        }
      }
      continue
    } elseif {$in_obs && ![regexp {^\s*$} $line]} {
      error "abstract: unexpected line in OBS: $line"
    }
    lappend out $line
  }
  set channel [open $path w]
  puts -nonewline $channel [join $out \n]
  close $channel
}

# ABSTRACT AND NETLIST
# Without a corner this session writes the views that every corner shares.
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $build/6_final.odb
  write_abstract [ord::get_db_block] $views/amorgos_fme.lef $scratch/amorgos_fme_bloated.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/amorgos_fme.v
  exit
}

# ONE CORNER
# With several corners loaded, every timing model would get the slow corner's
# clock-to-output, so each corner has sessions of its own.
set timing_corners $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)

# EARLY LIBRARIES
# A model arc has one delay, from the late analysis, while the block's early
# analysis takes the smaller end of each pin's capacitance range. The early
# step therefore reads copies of the cell libraries whose ranges are closed to
# their smaller end, and its model gives the early clock-to-output.
if {$step eq "early"} {
  set early_libraries $scratch/early_libraries_$timing_corners
  file delete -force $early_libraries
  file mkdir $early_libraries
  rename ::read_liberty ::read_liberty_as_given
  proc ::read_liberty {args} {
    global early_libraries
    set source [lindex $args end]
    set copy $early_libraries/[file tail [regsub {\.gz$} $source ""]]
    set channel [open $source rb]
    if {[string match *.gz $source]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    regsub -all {(rise|fall)_capacitance_range\s*\(\s*([^,\s]+)\s*,\s*[^)\s]+\s*\)} $text {\1_capacitance_range (\2, \2)} text
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    ::read_liberty_as_given {*}[lrange $args 0 end-1] $copy
  }
}

source flow/backend_corners.tcl
read_db $build/6_final.odb
set spef $views/amorgos_fme_$timing_corners.spef
set slews $scratch/input_slews_$timing_corners.tcl

# INPUT SLEWS
# The timing model counts a port's driving cell and load into every arc, where
# the chip's own netlist drives and loads the pins. The first session times the
# SDC's drivers through each input's net and keeps only the slews that they
# give, since the setup and hold arcs are written for one input slew.
if {$step eq "slews"} {
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $func_sdc
  read_spef $spef
  report_worst_slack -max
  set channel [open $slews w]
  foreach port [all_inputs -no_clocks] {
    foreach side {min max} {
      puts $channel [format "set_input_transition -%s %.2f \[get_ports {%s}\]" $side \
        [get_property $port slew_$side] [get_full_name $port]]
    }
  }
  close $channel
  exit
}

# PORTS WITHOUT DRIVERS AND LOADS
foreach command {set_driving_cell set_load} {
  proc ::sta::$command {args} {}
  rename ::$command ""
  interp alias {} ::$command {} ::sta::$command
}

# TIMING MODEL
# The parasitics are read before the SDC, which picks its reference register
# from them, and again after it.
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
source $slews
# The resets are asserted asynchronously and released through synchronizers.
# Their bound in the SDC is a path delay from the pin, which the model would
# turn into setup arcs, so the models carry no arcs for them.
set_false_path -from [get_ports {rst_n presetn}]
read_spef $spef
report_worst_slack -max
report_worst_slack -min
if {$step eq "early"} {
  write_timing_model -library_name amorgos_fme_${timing_corners}_early -cell_name amorgos_fme \
    $scratch/amorgos_fme_${timing_corners}_early_arcs.lib
  # The library copies are the kit's cells, not the block's: they leave no trace.
  file delete -force $early_libraries
  exit
}
# The hand-off SDC is the functional mode as the models were timed, so its
# ports have no drivers or loads either.
if {$timing_corners eq "ss"} {
  write_sdc -no_timestamp $views/amorgos_fme.sdc
}
write_timing_model -library_name amorgos_fme_$timing_corners -cell_name amorgos_fme $views/amorgos_fme_$timing_corners.lib
