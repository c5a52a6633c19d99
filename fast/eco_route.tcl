# ROUTED ECO OF RELEASE 1.3
# The routed ECO of flow/eco.tcl, run in sessions of its own by
# fast/eco_session.tcl. Its detailed route may stop with DRT-1231, a pin that
# has no access point, on a net whose pins the ECO did not change. The ECO then
# runs again, from the routed database, in a new session that destroys the
# wires of the net of every pin named so far before it routes, at most five
# sessions in all. A pin named a second time, an error of another kind, or a
# DRT-1231 stop whose log names no pin stops the ECO. Each session logs to
# logs/5_3_eco_session_N.log. ECO_SESSION may name another session script.
# The released builds run flow/eco.tcl alone.

# The pins named by DRT-1231 in a router log, as the router prints them.
proc inaccessible_pins {log} {
  set pins {}
  foreach {line pin} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  return $pins
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set build $::env(FLOW_BUILD)
set session_script fast/eco_session.tcl
if {[info exists ::env(ECO_SESSION)] && $::env(ECO_SESSION) ne ""} {
  set session_script $::env(ECO_SESSION)
}
# A database left by an earlier run must not pass for this one's.
file delete $build/5_3_eco.odb

set cleared {}
for {set session 1} {1} {incr session} {
  set ::env(ECO_CLEAR_PINS) [join $cleared \n]
  set log $build/logs/5_3_eco_session_$session.log
  file delete $log
  puts "session $session: [llength $cleared] pins named by DRT-1231 before it"
  set failed [catch {
    exec openroad -exit -no_init -threads [ord::thread_count] -log $log $session_script >@ stdout 2>@ stderr
  } message]
  if {!$failed} {
    break
  }
  if {![file exists $log]} {
    error "session $session of the ECO failed and left no log: $message"
  }
  set text [read_file $log]
  set pins [inaccessible_pins $text]
  if {[llength $pins] == 0} {
    error "session $session of the ECO failed, not on DRT-1231; see $log"
  }
  if {$session >= 5} {
    error "session $session of the ECO stopped on DRT-1231 again: $pins"
  }
  foreach pin $pins {
    if {[lsearch -exact $cleared $pin] >= 0} {
      error "DRT-1231 names the pin $pin again, although session $session destroyed its net's wires"
    }
    puts "session $session: DRT-1231, no access point for $pin"
    lappend cleared $pin
  }
}
if {![file exists $build/5_3_eco.odb]} {
  error "session $session of the ECO ended without writing 5_3_eco.odb"
}
puts "routed ECO: $session sessions; pins named by DRT-1231: [llength $cleared] [join $cleared {, }]"
