# Environment: SHIFT_DB (placed or routed database), SHIFT_CORNER (ss or ff),
# SHIFT_SPEF (optional), SHIFT_SDC (default constraints/shift.sdc), FLOW_HOME.
# One corner is loaded in each session.
proc fail_check {message} {
  puts "FAIL shift_timing: $message"
  exit 1
}

set db_file [expr {[info exists ::env(SHIFT_DB)] ? $::env(SHIFT_DB) : ""}]
set corner [expr {[info exists ::env(SHIFT_CORNER)] ? $::env(SHIFT_CORNER) : ""}]
set spef_file [expr {[info exists ::env(SHIFT_SPEF)] ? $::env(SHIFT_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [list $db_file $sdc_file] {
  if {$file eq "" || ![file readable $file]} {
    fail_check "cannot read '$file'"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail_check "cannot read SPEF '$spef_file'"
}
if {![dict exists {ss SS ff FF} $corner]} {
  fail_check "SHIFT_CORNER must be ss or ff, not '$corner'"
}

# LIBRARIES
source $platform/liberty_suppressions.tcl
set tag [dict get {ss SS ff FF} $corner]
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {LVT RVT SLVT} {
    set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    if {[llength $library] != 1} {
      fail_check "no single $group $vt $tag library in $platform/lib/NLDM"
    }
    read_liberty [lindex $library 0]
  }
}
# The SRAM views are typical only, and serve both corners.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_db $db_file
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![$inst isPlaced]} {
    fail_check "[$inst getName] is not placed, so no wire can be estimated"
  }
}

# PARASITICS AND CONSTRAINTS
# The SDC measures the mean clock arrival for its port delays, so parasitics
# come first. They are loaded again once the clocks are propagated, because a
# load that the SDC sets is timed wrongly until then, and because the estimate
# leaves out the nets of ideal clocks. A clock port with a few hundred sinks
# means that no tree is built yet, and the clocks then stay ideal.
proc load_parasitics {spef_file} {
  if {$spef_file ne ""} {
    read_spef $spef_file
  } else {
    estimate_parasitics -placement
  }
}

if {$spef_file eq ""} {
  source flow/parasitics.tcl
}
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks <= 64}]
load_parasitics $spef_file
read_sdc $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "clocks: propagated"
} else {
  puts "clocks: ideal, $clock_sinks sinks on the clk net"
}
load_parasitics $spef_file
puts "parasitics: [expr {$spef_file ne "" ? $spef_file : "estimated from placement"}]"

if {[llength [get_clocks -quiet clk]] != 1} {
  fail_check "$sdc_file defines no clock clk"
}
foreach clock [all_clocks] {
  set period [get_property $clock period]
  if {abs($period - 10000.0) > 1.0} {
    fail_check "[get_name $clock] has a period of $period ps in $sdc_file, and shift runs at 10 ns"
  }
}

# SCAN FLOPS
set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
set scan_inputs [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
if {[llength $scan_flops] == 0 || [llength $scan_inputs] != [llength $scan_flops]} {
  fail_check "found [llength $scan_flops] scan flops and [llength $scan_inputs] SI pins in $db_file"
}
puts "scan flops: [llength $scan_flops]"
set failures 0

# HOLD AT SI WITH SCAN_EN FREE
# With the enable free, every clock gate passes the clock, so the shift paths
# behind the gates are timed too.
unset_case_analysis [get_ports scan_en]
set ends [find_timing_paths -path_delay min -to $scan_inputs \
  -group_path_count [expr {2 * [llength $scan_inputs]}] -endpoint_path_count 1]
set worst ""
set violations 0
foreach end $ends {
  set slack [$end slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    incr violations
  }
}
set timed [llength $ends]
set worst_ps [expr {$worst eq "" ? "none" : [format %.1f [sta::time_sta_ui $worst]]}]
puts [format "%s: hold at SI pins, %d of %d timed, worst slack %s ps, %d violations" \
  $corner $timed [llength $scan_inputs] $worst_ps $violations]
if {$violations > 0} {
  report_checks -path_delay min -to $scan_inputs -group_path_count 3 -endpoint_path_count 1 \
    -slack_max 0 -format full_clock_expanded
  puts "FAIL shift_timing: $corner hold at SI pins, $violations violations, worst $worst_ps ps"
  incr failures
}
if {$timed < [llength $scan_inputs]} {
  puts "FAIL shift_timing: $corner hold at SI pins, [expr {[llength $scan_inputs] - $timed}] SI pins have no hold check"
  incr failures
}

# CLOCKS
# A flop counts as clocked when a rising clock edge arrives at its CLK pin.
# With scan_en free every scan flop must be clocked. With scan_en held at 1
# OpenSTA passes no rising edge through an ICG, so the flops behind the gates
# are only counted there: this script's hold check above is what times them.
proc clock_source {pin} {
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return "port"
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

proc unclocked_flops {scan_flops} {
  set unclocked {}
  set behind [dict create]
  foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == CLK"] {
    if {[llength [get_property $pin clocks]] == 0 || [get_property $pin arrival_max_rise] eq "-INF"} {
      lappend unclocked [get_full_name [get_cells -of_objects $pin]]
      dict incr behind [clock_source $pin]
    }
  }
  return [list $unclocked $behind]
}

lassign [unclocked_flops $scan_flops] unclocked behind
puts "scan flops unclocked with scan_en free: [llength $unclocked]"
if {[llength $unclocked] > 0} {
  dict for {source count} $behind {
    puts "  $count behind $source"
  }
  foreach name [lrange $unclocked 0 4] {
    puts "  unclocked: $name"
  }
  puts "FAIL shift_timing: $corner, [llength $unclocked] of [llength $scan_flops] scan flops are unclocked with scan_en free"
  incr failures
}

set_case_analysis 1 [get_ports scan_en]
lassign [unclocked_flops $scan_flops] unclocked behind
puts "note: scan flops without a clock edge in this timer with scan_en at 1: [llength $unclocked]"
dict for {source count} $behind {
  puts "  $count behind $source"
}

if {$failures > 0} {
  exit 1
}
puts "PASS shift_timing: $corner, no hold violation at SI pins, every scan flop clocked with scan_en free"
