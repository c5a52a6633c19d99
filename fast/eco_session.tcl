# ONE SESSION OF THE 1.3 ROUTED ECO
# flow/eco.tcl, whose detailed route first destroys the wires of the net of
# each pin that ECO_CLEAR_PINS lists, one pin a line as the router names it,
# so that the router routes those nets anew. fast/eco_route.tcl runs it.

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
  foreach pin [split [string trim $::env(ECO_CLEAR_PINS)] \n] {
    set iterm [pin_iterm $block $pin]
    set net [$iterm getNet]
    if {[lsearch -exact $cleared [$net getName]] >= 0} {
      error "two pins named by DRT-1231 are on the net [$net getName]"
    }
    puts "no access point in an earlier session: [pin_place $block $iterm]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend cleared [$net getName]
    puts "the wires of net [$net getName] are destroyed before routing"
  }
  puts "nets whose wires were destroyed for DRT-1231: [llength $cleared] $cleared"
  detailed_route_once {*}$args
}

source flow/eco.tcl
