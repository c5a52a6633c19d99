proc fail_profile {message} {
  puts "FAIL timing_profile: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set db_file [setting PROFILE_DB ""]
set spef_file [setting PROFILE_SPEF ""]
set sdc_file [setting PROFILE_SDC constraints/fast/func.sdc]
set corner [setting PROFILE_CORNER ss]
set out_dir [setting PROFILE_OUT ""]
set paths_per_unit [setting PROFILE_PATHS 3]
set unannotated_limit [setting PROFILE_UNANNOTATED 10] ;# loaded drivers that a SPEF leaves out

if {$out_dir eq ""} {
  fail_profile "PROFILE_OUT names no folder"
}
file mkdir $out_dir
foreach name {endpoints.tsv paths.json fanout.tsv run.tsv profile.txt} {
  file delete -force [file join $out_dir $name]
}

foreach {label file} [list PROFILE_DB $db_file PROFILE_SDC $sdc_file] {
  if {$file eq "" || ![file readable $file]} {
    fail_profile "$label: cannot read '$file'"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail_profile "PROFILE_SPEF: cannot read '$spef_file'"
}
if {$corner ni {ss tt ff}} {
  fail_profile "PROFILE_CORNER must be ss, tt or ff, not '$corner'"
}
if {![string is integer -strict $paths_per_unit] || $paths_per_unit < 1} {
  fail_profile "PROFILE_PATHS must be a positive count, not '$paths_per_unit'"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail_profile "FLOW_HOME is not set"
}
set started [clock seconds]

# LIBRARIES
set timing_corners [list $corner]
if {[catch {source flow/backend_corners.tcl} message]} {
  fail_profile "libraries of corner $corner: $message"
}

# DESIGN
if {[catch {read_db $db_file} message]} {
  fail_profile "read_db $db_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_profile "$db_file holds no block"
}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  fail_profile "$db_file has no clk port"
}

# Before clock tree synthesis the clk port drives every register itself, and
# the clocks must stay ideal as the flow keeps them.
set root_sinks [llength [[$clock_port getNet] getITerms]]
set tree_built [expr {$root_sinks <= 64}]

# PARASITICS AND CONSTRAINTS
# The SDC measures the mean clock arrival of a built tree for its port delays,
# so parasitics are loaded ahead of it, and again once the clocks are
# propagated because the estimate leaves out the nets of ideal clocks.
proc load_parasitics {spef_file} {
  if {$spef_file eq ""} {
    estimate_parasitics -placement
    return
  }
  utl::teeStringBegin
  set failed [catch {read_spef $spef_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    fail_profile "read_spef $spef_file: $message"
  }
  set problems [regexp -all -line {^\[(WARNING|ERROR|CRITICAL)} $log]
  if {$problems > 0} {
    fail_profile "read_spef $spef_file gave $problems warnings or errors"
  }
}

proc fanout_of {pin block} {
  if {[sta::Pin_is_top_level_port $pin]} {
    set net [[$block findBTerm [get_full_name $pin]] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    return $loads
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  return $loads
}

if {$spef_file eq "" && [catch {source flow/parasitics.tcl} message]} {
  fail_profile "flow/parasitics.tcl: $message"
}
set ::clock_tree_built $tree_built
load_parasitics $spef_file
if {[catch {read_sdc $sdc_file} message]} {
  fail_profile "read_sdc $sdc_file: $message"
}
if {[llength [all_clocks]] == 0} {
  fail_profile "$sdc_file defines no clock"
}
if {[llength [get_clocks -quiet clk]] != 1} {
  fail_profile "$sdc_file defines no clock clk"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
  load_parasitics $spef_file
}

# Every driver that has a load needs its parasitics. Unused inputs have no
# wire to extract, and the nets of ideal clocks are not timed.
if {$spef_file ne ""} {
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
      $annotation -> listed names partial]} {
    fail_profile "cannot parse the annotation report: $annotation"
  }
  set missing {}
  foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
      if {$pin ne ""} {
        set pin [sta::get_port_pin $pin]
      }
    }
    if {$pin eq ""} {
      fail_profile "the annotation report names '$name', which is not in the design"
    }
    if {[fanout_of $pin $block] > 0 && ($tree_built || ![sta::is_clock $pin])} {
      lappend missing $name
    }
  }
  if {[llength $missing] + $partial > $unannotated_limit} {
    fail_profile "$spef_file leaves [llength $missing] loaded drivers unannotated\
      (first [join [lrange $missing 0 4] ", "]) and $partial partially, limit $unannotated_limit"
  }
}

# Sign-off times recovery and clock gating checks as well, so the reset paths
# and the clock gate enables are profiled like any other endpoint.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ENDPOINTS
# One worst path per endpoint. The path objects live only until the timer is
# asked anything else, so everything is copied out of them first.
set path_ends [find_timing_paths -path_delay max -group_path_count 100000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst [dict create]
foreach path_end $path_ends {
  set end_pin [$path_end pin]
  set end_name [get_full_name $end_pin]
  set slack [$path_end slack]
  if {[dict exists $worst $end_name] && [lindex [dict get $worst $end_name] 1] <= $slack} {
    continue
  }
  set path [$path_end path]
  set start_path [$path start_path]
  set capture_clock [$path_end target_clk]
  set capture_name [expr {$capture_clock eq "NULL" ? "" : [sta::get_name $capture_clock]}]
  set launch_name ""
  regexp {^\S+ \S+ \S+ (\S+) [v^] } [$start_path tag] -> launch_name
  dict set worst $end_name [list $end_pin $slack [$start_path pin] [$path pins] \
    $launch_name $capture_name [$path_end target_clk_delay] [$path_end is_path_delay] \
    [$path_end check_role]]
}
set path_ends {}
if {[dict size $worst] == 0} {
  fail_profile "no endpoint is timed"
}

# The endpoint list must add up to these.
set timer_worst [sta::worst_slack_cmd max]
set timer_total [sta::total_negative_slack_cmd max]

# CLASSIFICATION
set registers [dict create]
foreach inst [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $inst] 1
}

proc unit_of {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return ""
  }
  if {[regexp {^([^.]+)\.} [get_full_name [$pin instance]] -> unit]} {
    return $unit
  }
  return ""
}

# Synthesis names a few registers after nothing. Such a register takes the
# unit of the nearest named cell that it drives.
proc unit_of_loads {inst_name block} {
  set queue [list [$block findInst $inst_name]]
  set seen [dict create $inst_name 1]
  while {[llength $queue] > 0 && [dict size $seen] < 1000} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set name [[$load getInst] getName]
        if {[dict exists $seen $name] || ![$load isInputSignal]} {
          continue
        }
        if {[regexp {^([^.]+)\.} $name -> unit]} {
          return $unit
        }
        dict set seen $name 1
        lappend queue [$load getInst]
      }
    }
  }
  return ""
}

proc kind_of {pin registers} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[dict exists $registers [get_full_name $inst]]} {
    if {[$pin port_name] eq "SI"} {
      return scan_in
    }
    return register
  }
  return other
}

# Only a propagated clock has a real arrival at a pin. An ideal one arrives at
# its edge, and the timer's pin arrival would show the unbuffered net instead.
proc clock_arrival {clock_name pin} {
  if {$clock_name eq "" || $pin eq ""} {
    return ""
  }
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL" || ![$clock is_propagated]} {
    return 0.0
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set rows {}
foreach end_name [dict keys $worst] {
  lassign [dict get $worst $end_name] end_pin slack start_pin pins launch_name capture_name capture_delay path_delay role
  set start_index [lsearch -exact $pins $start_pin]
  if {$start_index < 0} {
    set start_index [expr {[llength $pins] - 1}]
  }

  # A port or a cell that synthesis left unnamed belongs to the unit of the
  # nearest named cell along its own worst path.
  set end_unit [unit_of $end_pin]
  for {set index 1} {$end_unit eq "" && $index <= $start_index} {incr index} {
    set end_unit [unit_of [lindex $pins $index]]
  }
  set start_unit [unit_of $start_pin]
  for {set index [expr {$start_index - 1}]} {$start_unit eq "" && $index >= 0} {incr index -1} {
    set start_unit [unit_of [lindex $pins $index]]
  }
  if {$end_unit eq "" && ![sta::Pin_is_top_level_port $end_pin]} {
    set end_unit [unit_of_loads [get_full_name [$end_pin instance]] $block]
  }
  if {$end_unit eq ""} {
    set end_unit top
  }
  if {$start_unit eq ""} {
    set start_unit top
  }

  set start_kind [kind_of $start_pin $registers]
  set end_kind [kind_of $end_pin $registers]
  if {$end_kind eq "gate"} {
    set end_kind gate_enable
  }
  set exception none
  if {$path_delay} {
    if {$start_kind eq "port" && $launch_name eq ""} {
      set exception reset
    } elseif {$launch_name ne "" && $capture_name ne "" && $launch_name ne $capture_name} {
      set exception crossing
    } else {
      set exception max_delay
    }
  } elseif {$role eq "recovery"} {
    set exception recovery
  }

  # Launch at the clock pin that precedes the start point on the path, capture
  # as the check saw it.
  set launch_pin ""
  if {$start_kind ne "port" && $start_index + 1 < [llength $pins]} {
    set launch_pin [lindex $pins [expr {$start_index + 1}]]
  }
  set launch_arrival [clock_arrival $launch_name $launch_pin]
  if {$launch_arrival ne ""} {
    set launch_arrival [format %.1f $launch_arrival]
  }
  set capture_arrival ""
  if {$end_kind ne "port" && $capture_name ne ""} {
    set capture_arrival [ps $capture_delay]
  }
  lappend rows [list $end_name [ps $slack] $end_unit $start_unit [get_full_name $start_pin] \
    $start_kind $end_kind $exception $launch_name $capture_name $launch_arrival $capture_arrival]
}
set rows [lsort -real -index 1 $rows]

set stream [open [file join $out_dir endpoints.tsv] w]
puts $stream [join {endpoint slack_ps end_unit start_unit start_point start_kind end_kind exception launch_clock capture_clock launch_clock_arrival_ps capture_clock_arrival_ps} "\t"]
foreach row $rows {
  puts $stream [join $row "\t"]
}
close $stream

# WORST PATHS
# Each unit's worst endpoints are reported again in full, and the fanout of
# every driver on those paths is listed beside them.
set chosen [dict create]
foreach row $rows {
  set unit [lindex $row 2]
  if {[dict exists $chosen $unit] && [llength [dict get $chosen $unit]] >= $paths_per_unit} {
    continue
  }
  dict lappend chosen $unit [lindex $row 0]
}

set reports {}
set fanouts [dict create]
set report_file [file join $out_dir path.json]
foreach end_names [dict values $chosen] {
  foreach end_name $end_names {
    lassign [dict get $worst $end_name] end_pin slack start_pin pins
    report_checks -path_delay max -to $end_pin -format json > $report_file
    set stream [open $report_file]
    lappend reports [string trim [read $stream]]
    close $stream
    foreach pin $pins {
      if {[$pin is_driver]} {
        dict set fanouts [get_full_name $pin] [fanout_of $pin $block]
      }
    }
  }
}
file delete $report_file
set stream [open [file join $out_dir paths.json] w]
puts $stream "\[\n[join $reports ",\n"]\n\]"
close $stream
set stream [open [file join $out_dir fanout.tsv] w]
dict for {name loads} $fanouts {
  puts $stream "$name\t$loads"
}
close $stream

# RUN FACTS
set facts [list \
  design [$block getName] database [file normalize $db_file] sdc [file normalize $sdc_file] corner $corner \
  parasitics [expr {$spef_file ne "" ? [file normalize $spef_file] : "estimated from placement"}] \
  clocks [expr {$tree_built ? "propagated" : "ideal"}] \
  timer_worst_setup_ps [ps $timer_worst] timer_tns_ps [ps $timer_total] \
  paths_per_unit $paths_per_unit]
foreach clock [all_clocks] {
  lappend facts period_[get_name $clock] [format %.1f [get_property $clock period]]
}
if {$corner eq "ff"} {
  lappend facts hold_worst_ps [ps [sta::worst_slack_cmd min]] \
    hold_tns_ps [ps [sta::total_negative_slack_cmd min]] \
    hold_failing [sta::endpoint_violation_count min]
}
lappend facts seconds [expr {[clock seconds] - $started}]
set stream [open [file join $out_dir run.tsv] w]
foreach {key value} $facts {
  puts $stream "$key\t$value"
}
close $stream

# SUMMARY
set summary [file join [file dirname [info script]] timing_profile.py]
set failed [catch {exec python3 $summary $out_dir} message]
regsub {\nchild process exited abnormally$} $message "" message
if {$failed && ![string match "FAIL timing_profile:*" $message]} {
  fail_profile "summary: $message"
}
puts $message
exit $failed
