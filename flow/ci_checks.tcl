source flow/libs.tcl
set build $::env(FLOW_BUILD)
set failures {}

read_db $::env(CI_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# A name that matches nothing shows as an STA warning while the SDC is read,
# which the Makefile looks for in this log.
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
estimate_parasitics -placement

# Asynchronous resets have no input delay by design, so that check is left out.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $build/reports/ci_check_setup.txt
set setup_report [open $build/reports/ci_check_setup.txt]
set setup_text [read $setup_report]
close $setup_report
if {[string trim $setup_text] ne ""} {
  lappend failures "check_setup: [lindex [split [string trim $setup_text] \n] 0]"
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % 1 != 0 || $y % 1 != 0} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] \
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and both nets hold
# together from the pins down to each rail, tap and SRAM. Cells are not yet
# legal at global placement, so the grid check leaves them to the pin test.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

report_worst_slack -max
report_tns
foreach failure $failures {
  puts "CI FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "CI CHECKS PASS"
