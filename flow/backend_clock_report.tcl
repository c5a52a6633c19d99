# CLOCK TREE REPORT
# Insertion delay at every sink of each clock, registers and SRAM clock pins
# alike, by corner. A sink's figure is midway between its early and late
# arrival, so the OCV derates widen nothing here. Clock gates are not sinks.
proc sink_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      dict lappend found [list $clock $corner] [$path arrival]
    }
    $paths finish
  }
  return $found
}

proc report_clock_tree {file_name} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell_name [get_name [[$pin instance] cell]]
    if {[string match ICG* $cell_name]} {
      continue
    }
    set kind [expr {[string match fakeram* $cell_name] ? "sram" : "register"}]
    dict for {key times} [sink_arrivals $pin] {
      set time [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
      dict lappend sinks $key [list $time $kind [get_full_name $pin]]
    }
  }

  set report [open $file_name w]
  puts $report [format "%-6s %-6s %7s %9s %9s %9s %9s  %s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps" "SRAM clock pins ps"]
  foreach key [lsort [dict keys $sinks]] {
    lassign $key clock corner
    set entries [lsort -real -index 0 [dict get $sinks $key]]
    set times {}
    set srams {}
    foreach entry $entries {
      lappend times [lindex $entry 0]
      if {[lindex $entry 1] eq "sram"} {
        lappend srams [format "%.0f" [lindex $entry 0]]
      }
    }
    set low [lindex $times 0]
    set high [lindex $times end]
    set line [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %9.1f  %s" $clock $corner [llength $times] \
      $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] [join $srams " "]]
    puts $report $line
    puts $line
    puts $report "  earliest [lindex $entries 0 2], latest [lindex $entries end 2]"
  }
  close $report
}
