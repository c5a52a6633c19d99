# STAND-IN SESSION OF THE 1.3 ROUTED ECO, for fast/test_eco_route.tcl
# Takes the outcome of session N from line N of $CASE_DIR/outcomes, records
# the pins that it was given in $CASE_DIR/given_N, and then routes (writes a
# stand-in 5_3_eco.odb), routes without writing it, stops on DRT-1231 for the
# pin the line names, or stops on another error.
set case_dir $::env(CASE_DIR)
set channel [open $case_dir/outcomes]
set outcomes [split [string trim [read $channel]] \n]
close $channel
set count_file $case_dir/sessions
set session 1
if {[file exists $count_file]} {
  set channel [open $count_file]
  set session [expr {[string trim [read $channel]] + 1}]
  close $channel
}
set channel [open $count_file w]
puts $channel $session
close $channel
set channel [open $case_dir/given_$session w]
puts -nonewline $channel $::env(ECO_CLEAR_PINS)
close $channel

set outcome [lindex $outcomes [expr {$session - 1}]]
switch -glob -- $outcome {
  routed {
    close [open $::env(FLOW_BUILD)/5_3_eco.odb w]
  }
  routed_without_database {
  }
  "no_access *" {
    utl::error DRT 1231 "Pin [string range $outcome 10 end] does not have access point"
  }
  other {
    utl::error DRT 9999 "stand-in session: another error"
  }
  default {
    error "the case gives no outcome for session $session"
  }
}
