# ROUTED ECO OF RELEASE 1.3
# The routed ECO of flow/eco.tcl, whose detailed route may stop with DRT-1231:
# a pin that has no access point, on a net whose pins the ECO did not change.
# Here the ECO's detailed_route destroys the wires of the net of each pin that
# such a stop names and routes again, at most five times in all. A net named a
# second time, an error of another kind, or a DRT-1231 stop whose log names no
# pin stops the ECO. The released builds run flow/eco.tcl alone.

# The pins named by DRT-1231 in a router log, as the router prints them.
proc inaccessible_pins {log} {
  set pins {}
  foreach {line pin} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  return $pins
}

# The instance pin that the router names as instance/terminal. The router
# prints the instance name with the database's escapes; a name without them is
# tried second.
proc pin_iterm {block pin} {
  set slash [string last / $pin]
  if {$slash < 1} {
    error "DRT-1231 names $pin, which is not an instance pin"
  }
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "DRT-1231 names the pin $pin, whose instance is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "DRT-1231 names the pin $pin, which has no net"
  }
  return $iterm
}

# The pin's cell, place and neighbours in its row, for the log.
proc pin_place {block iterm} {
  set inst [$iterm getInst]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set text [format "%s/%s, %s at (%.3f, %.3f) %s" [$inst getName] [[$iterm getMTerm] getName] \
    [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [$inst getOrient]]
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {$other ne $inst && [$near yMin] == [$box yMin]
        && ([$near xMax] == [$box xMin] || [$near xMin] == [$box xMax])} {
      append text "; abuts [$other getName], [[$other getMaster] getName]"
    }
  }
  return $text
}

# The router's own command is kept as detailed_route_once, and flow/eco.tcl
# calls this one.
rename detailed_route detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
  set cleared {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route_once {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [inaccessible_pins $log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt >= 5} {
      error "detailed routing of the ECO failed at attempt $attempt: $message"
    }
    foreach pin $pins {
      set iterm [pin_iterm $block $pin]
      set net [$iterm getNet]
      set name [$net getName]
      if {[lsearch -exact $cleared $name] >= 0} {
        error "DRT-1231 names the pin $pin again after the wires of its net $name were destroyed"
      }
      puts "routing attempt $attempt: no access point for [pin_place $block $iterm]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend cleared $name
      puts "routing attempt $attempt: the wires of net $name are destroyed"
    }
  }
  puts "routing attempts: $attempt; nets whose wires were destroyed for DRT-1231: [llength $cleared] $cleared"
  return $cleared
}

source flow/eco.tcl
