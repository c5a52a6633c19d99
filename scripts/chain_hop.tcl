# Environment: HOP_LIB (a timing model of amorgos_fme), HOP_LIB_EARLY (its
# early model, optional), HOP_CORNER (ss, tt or ff), HOP_PERIOD (ps, default
# 888.9), HOP_SKEW (ps, default 0), FLOW_HOME. Times the summary chain between
# two abutted instances.
proc fail_check {message} {
  puts "FAIL chain_hop: $message"
  exit 1
}

set lib_file [expr {[info exists ::env(HOP_LIB)] ? $::env(HOP_LIB) : ""}]
set corner [expr {[info exists ::env(HOP_CORNER)] ? $::env(HOP_CORNER) : ""}]
set early_file [expr {[info exists ::env(HOP_LIB_EARLY)] ? $::env(HOP_LIB_EARLY) : ""}]
foreach file [concat [list $lib_file] [expr {$early_file ne "" ? [list $early_file] : {}}]] {
  if {$file eq "" || ![file readable $file]} {
    fail_check "cannot read '$file'"
  }
}
if {$corner ni {ss tt ff}} {
  fail_check "HOP_CORNER must be ss, tt or ff, not '$corner'"
}
set period [expr {[info exists ::env(HOP_PERIOD)] ? $::env(HOP_PERIOD) : 888.9}]
if {![string is double -strict $period] || $period <= 0} {
  fail_check "HOP_PERIOD must be a positive number of ps, not '$period'"
}
set skew [expr {[info exists ::env(HOP_SKEW)] ? $::env(HOP_SKEW) : 0}]
if {![string is double -strict $skew] || $skew < 0} {
  fail_check "HOP_SKEW must be zero or a positive number of ps, not '$skew'"
}

# LIBRARIES
# Standalone sta has no message suppression.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
set timing_corners $corner
source flow/backend_corners.tcl
if {$early_file ne ""} {
  read_liberty -max $lib_file
  read_liberty -min $early_file
} else {
  read_liberty $lib_file
}
set cell [lindex [get_lib_cells -quiet */amorgos_fme] 0]
if {$cell eq ""} {
  fail_check "no cell amorgos_fme in $lib_file"
}

# TWO ABUTTED INSTANCES
# The west instance's chain outputs drive the east instance's chain inputs
# directly, since the pins meet at the shared edge. Both clock pins hang on one
# clock port, and every other pin is left open.
set chain_width 0
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[get_name $port] eq "chain_out_data" && [$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      $members next
      incr chain_width
    }
    $members finish
  }
}
$ports finish
if {$chain_width == 0} {
  fail_check "the model has no chain_out_data bus"
}
set range "\[[expr {$chain_width - 1}]:0\]"
set wrapper [file rootname [file tail $lib_file]]_hop.v
if {[info exists ::env(HOP_OUT)]} {
  set wrapper $::env(HOP_OUT)/$wrapper
}
set channel [open $wrapper w]
puts $channel "module chain_pair (clk);
  input clk;
  wire hop_valid;
  wire $range hop_data;
  amorgos_fme u_west (.clk(clk), .chain_out_valid(hop_valid), .chain_out_data(hop_data));
  amorgos_fme u_east (.clk(clk), .chain_in_valid(hop_valid), .chain_in_data(hop_data));
endmodule"
close $channel
read_verilog $wrapper
link_design chain_pair

# CHIP CONSTRAINTS
# The chip's clock reaches both instances at the same time, and its margins
# and derates are those the block was closed with.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# HOP
set hop_pins [get_pins -quiet {u_east/chain_in_valid u_east/chain_in_data*}]
set hop_bits [expr {$chain_width + 1}]
if {[llength $hop_pins] != $hop_bits} {
  fail_check "found [llength $hop_pins] chain inputs on u_east, expected $hop_bits"
}

# Times every hop bit on one side, prints the worst and counts a failure.
# Returns each bit's slack in ps.
proc time_hop {side shift} {
  global corner hop_pins hop_bits failures
  set check [dict get {max setup min hold} $side]
  set condition [expr {$shift ne "" ? ", $shift" : ""}]
  set ends [find_timing_paths -from [get_pins u_west/clk] -to $hop_pins -path_delay $side \
    -group_path_count $hop_bits -endpoint_path_count 1]
  if {[llength $ends] != $hop_bits} {
    fail_check "$corner $side$condition: [llength $ends] of $hop_bits hop bits are timed"
  }
  set slacks {}
  set worst ""
  foreach path_end $ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    set pin [get_full_name [[$path_end path] pin]]
    dict set slacks $pin $slack
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  lassign $worst slack pin
  puts [format "%s %s%s: worst slack %.1f ps at %s over %d bits" $corner $check $condition $slack $pin [llength $ends]]
  report_checks -from [get_pins u_west/clk] -to [get_pins $pin] -path_delay $side -format full_clock_expanded
  if {$slack < 0} {
    puts [format "FAIL chain_hop: %s %s slack %.1f ps at %s%s" $corner $check $slack $pin \
      [expr {$shift ne "" ? " with $shift" : ""}]]
    incr failures
  }
  return $slacks
}

set failures 0
set together [dict create]
foreach side {max min} {
  dict set together $side [time_hop $side ""]
}

# SKEW BETWEEN COPIES
# The east copy gets a clock of its own on its clock pin, which takes over from
# clk there, and the clock's source latency shifts it against the west copy:
# earlier for setup, later for hold. Every bit's slack must then fall by exactly
# the skew, since anything else means the east clock did not move.
if {$skew > 0} {
  create_clock -name clk_east -period $period [get_pins u_east/clk]
  set_propagated_clock [get_clocks clk_east]
  set_clock_uncertainty -setup 27 [get_clocks clk_east]
  set_clock_uncertainty -hold 8 [get_clocks clk_east]
  set skew_text [format %g $skew]
  foreach {side latency shift} [list max [expr {-$skew}] "east $skew_text ps earlier" min $skew "east $skew_text ps later"] {
    set_clock_latency -source $latency [get_clocks clk_east]
    dict for {pin slack} [time_hop $side $shift] {
      set fall [expr {[dict get $together $side $pin] - $slack}]
      if {abs($fall - $skew) > 0.01} {
        fail_check [format "%s %s, %s: slack at %s fell by %.2f ps, not %s ps" $corner $side $shift $pin $fall $skew_text]
      }
    }
  }
}

if {$failures > 0} {
  exit 1
}
puts "PASS chain_hop: $corner"
