# CASES OF THE 1.3 ROUTED ECO'S RETRY
# fast/eco_route.tcl is sourced over a stand-in router on a placed database of
# the block: each case gives the stand-in's outcome for each call, as the
# router reports them, and what the ECO's detailed_route must then do. The
# first case is the stop of the 1.3 routed ECO, with the pin as the router
# named it. Reads CASE_DB and prints one line per case; any miss fails.

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set root [pwd]

# The stand-in router: each call takes the next outcome of ::outcomes.
set outcomes {}
set calls 0
proc detailed_route {args} {
  set outcome [lindex $::outcomes $::calls]
  incr ::calls
  switch [lindex $outcome 0] {
    routed {
      puts "stand-in router: routed"
    }
    no_access {
      utl::error DRT 1231 "Pin [lindex $outcome 1] does not have access point"
    }
    other {
      utl::error DRT 9999 "stand-in router: another error"
    }
    default {
      error "the case gives no outcome for call $::calls"
    }
  }
}

# fast/eco_route.tcl sources flow/eco.tcl from its working folder, here an
# empty one.
set scratch [file join $::env(CASE_DIR) eco_route]
file mkdir [file join $scratch flow]
close [open [file join $scratch flow eco.tcl] w]
cd $scratch
source [file join $root fast/eco_route.tcl]
cd $root

set chien {u_chien.g_locator\[10\].term\[3\]$_DFF_P_}
# Scan-enable pins of Chien registers on five other nets, for five stops.
set others {}
set other_nets [list [[[$block findInst $chien] findITerm SE] getNet]]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {[string match {u_chien.g_locator*term*} [$inst getName]] && $iterm ne "NULL"
      && [lsearch -exact $other_nets [$iterm getNet]] < 0 && [llength $others] < 5} {
    lappend others "[$inst getName]/SE"
    lappend other_nets [$iterm getNet]
  }
}
set pin "$chien/SE"
set net [[[$block findInst $chien] findITerm SE] getNet]

set misses 0
proc case {name outcomes expect_calls expect} {
  set ::outcomes $outcomes
  set ::calls 0
  set failed [catch {detailed_route -output_drc /dev/null} result]
  if {$failed} {
    set got "error: $result"
  } else {
    set got "cleared: $result"
  }
  if {$::calls == $expect_calls && [string match $expect $got]} {
    puts "PASS $name: $::calls calls; $got"
  } else {
    puts "FAIL $name: $::calls calls, $expect_calls expected; got \"$got\", expected \"$expect\""
    incr ::misses
  }
}

# The net of the stopped pin gets a wire, which the retry must destroy.
odb::dbWire_create $net
case stopped_pin_routed_again [list [list no_access $pin] routed] 2 "cleared: [$net getName]"
if {[$net getWire] ne "NULL"} {
  puts "FAIL stopped_pin_routed_again: the wire of [$net getName] is still there"
  incr misses
}
case routed_at_once {routed} 1 "cleared: "
case same_net_again [list [list no_access $pin] [list no_access $pin]] 2 "error: DRT-1231 names the pin*again*"
case other_error {other} 1 "error: detailed routing of the ECO failed at attempt 1:*"
case unknown_instance [list [list no_access {u_chien.no_such_register/SE}]] 1 "error: *whose instance is not in the database"
case not_an_instance_pin [list [list no_access scan_en]] 1 "error: *not an instance pin"
set five {}
foreach other $others {
  lappend five [list no_access $other]
}
case five_stops $five 5 "error: detailed routing of the ECO failed at attempt 5:*"

if {$misses} {
  error "$misses cases of the routed ECO's retry failed"
}
puts "all cases of the routed ECO's retry passed"
