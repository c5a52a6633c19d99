# CASES OF THE 1.3 ROUTED ECO'S SESSIONS
# The sessions: fast/eco_route.tcl runs over stand-in sessions
# (fast/test_eco_session.tcl), each of which routes, stops on DRT-1231 for a
# pin or stops on another error, as the case gives; the driver must run a new
# session for each stop, give it every pin named so far, and stop where it
# must. The first case is the stop of the 1.3 routed ECO, with the pin as the
# router named it.
# The clearing: fast/eco_session.tcl's detailed_route over a stand-in router on
# a placed database of the block (CASE_DB) must destroy the wires of the
# named pins' nets and then route, or stop on a pin it cannot use.
# Writes under CASE_DIR and prints one line per case; any miss fails.

set root [pwd]
set case_root $::env(CASE_DIR)
set chien_pin {u_chien.g_locator\[10\].term\[3\]$_DFF_P_/SE}
set misses 0

proc report {name passed text} {
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::misses
  }
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# THE SESSIONS
# Runs the driver on the outcomes; returns {failed output sessions given}. The
# driver and its sessions read their settings from the environment.
proc run_driver {name outcomes} {
  set dir [file join $::case_root $name]
  file delete -force $dir
  file mkdir [file join $dir build logs]
  set channel [open [file join $dir outcomes] w]
  puts $channel [join $outcomes \n]
  close $channel
  set ::env(FLOW_BUILD) [file join $dir build]
  set ::env(ECO_SESSION) fast/test_eco_session.tcl
  set ::env(CASE_DIR) $dir
  set failed [catch {
    exec openroad -exit -no_init -threads 1 -log [file join $dir driver.log] fast/eco_route.tcl 2>@1
  } output]
  set sessions 0
  if {[file exists [file join $dir sessions]]} {
    set sessions [string trim [read_file [file join $dir sessions]]]
  }
  set given {}
  for {set session 1} {$session <= $sessions} {incr session} {
    lappend given [split [read_file [file join $dir given_$session]] \n]
  }
  return [list $failed $output $sessions $given]
}

# The driver's output must hold each of the texts in expect_output.
proc driver_case {name outcomes expect_failed expect_sessions expect_given expect_output} {
  lassign [run_driver $name $outcomes] failed output sessions given
  set text "[expr {$failed ? {failed} : {passed}}] after $sessions sessions, given [list $given]"
  set passed [expr {$failed == $expect_failed && $sessions == $expect_sessions && $given eq $expect_given}]
  foreach part $expect_output {
    if {[string first $part $output] < 0} {
      set passed 0
    }
  }
  if {!$passed} {
    append text "; expected [expr {$expect_failed ? {failed} : {passed}}] after $expect_sessions sessions,\
      given [list $expect_given], output with [list $expect_output]; output: [string range $output end-400 end]"
  }
  report $name $passed $text
}

set others {}
foreach index {1 2 3 4} {
  lappend others "u_chien.g_locator\\\[$index\\\].term\\\[0\\\]\$_DFFE_PP_/SE"
}

driver_case stop_then_routed [list "no_access $chien_pin" routed] 0 2 [list {} [list $chien_pin]] \
  [list "routed ECO: 2 sessions; pins named by DRT-1231: 1 $chien_pin"]
driver_case routed_at_once {routed} 0 1 [list {}] [list "routed ECO: 1 sessions; pins named by DRT-1231: 0"]
driver_case same_pin_again [list "no_access $chien_pin" "no_access $chien_pin"] 1 2 [list {} [list $chien_pin]] \
  [list "names the pin $chien_pin again"]
driver_case other_error {other} 1 1 [list {}] [list "failed, not on DRT-1231"]
driver_case routed_without_database {routed_without_database} 1 1 [list {}] [list "without writing 5_3_eco.odb"]
set five [list "no_access $chien_pin"]
set given [list {} [list $chien_pin]]
foreach pin $others {
  lappend five "no_access $pin"
  if {[llength $given] < 5} {
    set previous [lindex $given end]
    lappend previous $pin
    lappend given $previous
  }
}
driver_case five_stops $five 1 5 $given [list "session 5 of the ECO stopped on DRT-1231 again"]

# THE CLEARING
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The stand-in router only counts its calls.
set calls 0
proc detailed_route {args} {
  incr ::calls
}
# fast/eco_session.tcl sources flow/eco.tcl from its working folder, here an
# empty one.
set scratch [file join $case_root clearing]
file mkdir [file join $scratch flow]
close [open [file join $scratch flow eco.tcl] w]
cd $scratch
source [file join $root fast/eco_session.tcl]
cd $root

proc clearing_case {name pins expect_calls expect} {
  set ::env(ECO_CLEAR_PINS) [join $pins \n]
  set ::calls 0
  if {[catch {detailed_route -output_drc /dev/null} message]} {
    set got "error: $message"
  } else {
    set got "routed"
  }
  report $name [expr {$::calls == $expect_calls && [string match $expect $got]}] \
    "$::calls router calls, $got; expected $expect_calls, \"$expect\""
}

set net [[[$block findInst [string range $chien_pin 0 end-3]] findITerm SE] getNet]
odb::dbWire_create $net
clearing_case clears_the_net [list $chien_pin] 1 routed
report clears_the_net_wire [expr {[$net getWire] eq "NULL"}] "the wire of [$net getName] after the session's route"
clearing_case nothing_to_clear {} 1 routed
clearing_case unknown_instance [list {u_chien.no_such_register/SE}] 0 "error: *whose instance is not in the database"
clearing_case not_an_instance_pin [list scan_en] 0 "error: *not an instance pin"
set same_net {}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE" && [llength $same_net] < 2} {
    lappend same_net "[[$iterm getInst] getName]/SE"
  }
}
clearing_case two_pins_one_net $same_net 0 "error: two pins named by DRT-1231 are on the net*"

if {$misses} {
  error "$misses cases of the routed ECO's sessions failed"
}
puts "all cases of the routed ECO's sessions passed"
