# Environment: CLOCK_DB (database with a clock tree), CLOCK_CORNER (ss or ff),
# CLOCK_SPEF (optional), CLOCK_SDC (default constraints/func.sdc), FLOW_HOME.
# One corner is loaded in each session.
proc fail_check {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

set db_file [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : ""}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set insertion_limit 350.0 ;# ps, at SS
set skew_limit 80.0 ;# ps, at every corner
foreach file [list $db_file $sdc_file] {
  if {$file eq "" || ![file readable $file]} {
    fail_check "cannot read '$file'"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail_check "cannot read SPEF '$spef_file'"
}
if {![dict exists {ss SS ff FF} $corner]} {
  fail_check "CLOCK_CORNER must be ss or ff, not '$corner'"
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

# A clock port that drives the registers directly means no tree is built.
set root_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$root_sinks > 64} {
  fail_check "no clock tree in $db_file: the clk net has $root_sinks sinks"
}

# PARASITICS AND CONSTRAINTS
# The SDC measures the mean clock arrival for its port delays, so parasitics
# come first. They are loaded again once the clocks are propagated, because a
# load that the SDC sets is timed wrongly until then, and because the estimate
# leaves out the nets of ideal clocks.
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
set ::clock_tree_built 1
load_parasitics $spef_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
load_parasitics $spef_file
puts "parasitics: [expr {$spef_file ne "" ? $spef_file : "estimated from placement"}]"

# SINKS
# Every flop clocked by clk and every SRAM clock pin. The timer counts the
# SRAMs as registers, and their pins are added by master in case it does not.
set sinks [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set sram_pins 0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {[llength $pin] != 1} {
      fail_check "[$inst getName] has no clk pin"
    }
    dict set sinks [get_full_name $pin] $pin
    incr sram_pins
  }
}
if {[dict size $sinks] == 0} {
  fail_check "no sinks of clk found"
}

# Pin properties can be read only once the timing graph exists.
report_worst_slack -max

# INSERTION AND SKEW
# Insertion is the late arrival of the rising edge at each sink pin, with the
# SDC's derates, as the timer sees it when it times a path. Skew is the spread
# of those arrivals over all sinks.
set latest ""
set earliest ""
set missing 0
foreach pin [dict values $sinks] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "-INF" || $arrival eq "INF"} {
    incr missing
    continue
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
if {$missing > 0 || $latest eq ""} {
  fail_check "$corner: $missing of [dict size $sinks] sinks have no clock arrival"
}
set insertion [lindex $latest 0]
set minimum [lindex $earliest 0]
set skew [expr {$insertion - $minimum}]
puts [format "%s: %d sinks (%d SRAM clock pins), insertion max %.1f ps at %s, min %.1f ps at %s, skew %.1f ps" \
  $corner [dict size $sinks] $sram_pins $insertion [lindex $latest 1] $minimum [lindex $earliest 1] $skew]

set failures 0
if {$corner eq "ss" && $insertion > $insertion_limit} {
  puts [format "FAIL clock_tree: %s insertion %.1f ps, limit %.0f ps" $corner $insertion $insertion_limit]
  incr failures
}
if {$skew > $skew_limit} {
  puts [format "FAIL clock_tree: %s skew %.1f ps, limit %.0f ps" $corner $skew $skew_limit]
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts [format "PASS clock_tree: %s insertion %.1f ps, skew %.1f ps" $corner $insertion $skew]
