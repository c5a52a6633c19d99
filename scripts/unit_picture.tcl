foreach name {PICTURE_DB PICTURE_PNG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set png_file [file normalize $::env(PICTURE_PNG)]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set renderer [file join [file dirname [file normalize [info script]]] unit_picture.py]

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# UNITS BY NAME
# Registers and SRAMs keep the top-level instance name of their unit in the
# flat netlist. Cells that the tools add (taps, endcaps, fill, port and repair
# buffers, the clock tree) carry names of their own and stay without a unit.
set named 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
    if {[string match *_reset_sync $unit]} {
      set unit reset_sync
    }
    set unit_of($inst) $unit
    set labelled($inst) 1
    incr named
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    set anonymous($inst) 1
  }
}

# UNITS BY CONNECTION
# Synthesis leaves the gates between registers with numbered names. A gate is
# given the unit that most of its loads belong to, working back from the
# registers one level at a time, and gates that feed only ports or unnamed cells
# then take the unit of their drivers. A unit's gates mostly sit in front of its
# own registers, so this matches the RTL except where one unit drives another
# through gates without a register between them. Tool buffers pass the unit
# along but are still drawn without one.
proc driver_of {net} {
  global driver_cache
  if {![info exists driver_cache($net)]} {
    set driver_cache($net) [$net getFirstOutput]
  }
  return $driver_cache($net)
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

proc spread {frontier direction} {
  global unit_of
  set reached 0
  while {[llength $frontier] > 0} {
    array unset votes
    foreach inst $frontier {
      set unit $unit_of($inst)
      foreach iterm [$inst getITerms] {
        if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set net [signal_net $iterm]
        if {$net eq "NULL"} {
          continue
        }
        if {$direction eq "back"} {
          set driver [driver_of $net]
          set neighbours [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
        } else {
          set neighbours {}
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              lappend neighbours [$load getInst]
            }
          }
        }
        foreach neighbour $neighbours {
          if {![info exists unit_of($neighbour)]} {
            dict incr votes($neighbour) $unit
          }
        }
      }
    }
    set frontier {}
    foreach inst [array names votes] {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes($inst)]]
      set unit_of($inst) [lindex $ranked 0]
      lappend frontier $inst
      incr reached
    }
  }
  return $reached
}

set backward [spread [array names labelled] back]
set forward [spread [array names unit_of] forward]
puts [format "units: %d cells by name, %d by their loads, %d by their drivers" $named $backward $forward]

# SHAPE LIST
proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc box_text {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

set shapes_file [file tempfile shapes_path /tmp/unit_picture.txt]
puts $shapes_file "design [$block getName] [file tail $::env(PICTURE_DB)]"
puts $shapes_file "die [box_text [$block getDieArea]]"
foreach row [$block getRows] {
  puts $shapes_file "row [box_text [$row getBBox]]"
}

set cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set parts [split [$inst getName] .]
    regsub {^u_} [lindex $parts [expr {[llength $parts] > 2 ? 1 : 0}]] {} label
    puts $shapes_file "macro $label [$master getName] [$inst getOrient] [box_text [$inst getBBox]]"
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set box [$inst getBBox]
      puts $shapes_file [format "halo %s %s %s %s" \
        [microns [expr {[$box xMin] - [$halo xMin]}]] [microns [expr {[$box yMin] - [$halo yMin]}]] \
        [microns [expr {[$box xMax] + [$halo xMax]}]] [microns [expr {[$box yMax] + [$halo yMax]}]]]
    }
    continue
  }
  set unit none
  if {([info exists labelled($inst)] || [info exists anonymous($inst)]) && [info exists unit_of($inst)]} {
    set unit $unit_of($inst)
  }
  puts $shapes_file "cell $unit [box_text [$inst getBBox]]"
  incr cells
}
if {$cells == 0} {
  close $shapes_file
  file delete $shapes_path
  error "no placed cells in $::env(PICTURE_DB)"
}

foreach blockage [$block getBlockages] {
  puts $shapes_file "blockage [box_text [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  puts $shapes_file "obstruction [[[$obstruction getBBox] getTechLayer] getName] [box_text [$obstruction getBBox]]"
}
# The supply pins are the M7 straps of the grid and are left out with it.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $shapes_file "pin [$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}
close $shapes_file

# DRAWING
# KLayout draws the list, since the layout viewer here can only outline
# highlighted cells in eight fixed colours.
file mkdir [file dirname $png_file]
file delete $png_file
set status [catch {exec klayout -zz -rd shapes=$shapes_path -rd png=$png_file -rd width=$width \
  -r $renderer 2>@1} message]
file delete $shapes_path
puts $message
if {$status} {
  error "KLayout could not draw $png_file"
}
